# per-layer scale on the kit's R and C, from the extraction correlation
# All factors are 1.0 until the 500-path correlation of each level has been run.
set rc_fit {
    M1     {1.0 1.0}
    M2     {1.0 1.0}
    M3     {1.0 1.0}
    M4     {1.0 1.0}
    M5     {1.0 1.0}
    M6     {1.0 1.0}
    M7     {1.0 1.0}
    signal {1.0 1.0}
}
