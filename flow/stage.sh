#!/usr/bin/env bash
# stage.sh STAMP SETTINGS INPUT... -- COMMAND...
# Runs COMMAND unless STAMP holds the hash of the settings and of every
# input's content, then writes that hash into STAMP.
set -euo pipefail

stamp=$1
settings=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    inputs+=("$1")
    shift
done
shift

# Paths inside the checkout count relative to it, so that a build folder
# kept from a checkout at another path keeps its stamps (the digest of pass
# b08 held the checkout's absolute path, and a copy of its build folder under
# another checkout ran every stage again).
root="$PWD/"
digest() {
    for input in "${inputs[@]}"; do
        if [[ -d $input ]]; then
            find "$input" -type f -print0 | sort -z | xargs -0 -r sha256sum
        elif [[ -e $input ]]; then
            sha256sum "$input"
        else
            echo "missing $input"
        fi
    done | sed "s|  $root|  |"
    echo "${settings//$root/}"
}

hash=$(digest | sha256sum | cut -d' ' -f1)
name=$(basename "$stamp")
if [[ -f $stamp && $(cat "$stamp") == "$hash" ]]; then
    echo "stage $name: inputs unchanged, kept"
    exit 0
fi

rm -f "$stamp"
echo "stage $name: running"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
