Slice r03 and r04: ABC script
=============================

With ``RECALL_DEPTH`` 8 set in the RTL, the slice was built twice from the
same sources, once with ABC's area script (which maps for delay,
``SLICE_SETTINGS="ABC_AREA=1"``, variant ``abcarea``) and once with the
default speed script (variant ``main``). Both used an empty
``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc`` and LVT, RVT and SLVT in that
order. They were judged by placed timing (``make slice-report``, functional
SDC, SS, 5% OCV, 35 ps uncertainty, placement parasitics).

========================  ===========  ===========
figure                    r03 (area)   r04 (speed)
========================  ===========  ===========
cells after synthesis     38,329       33,454
cells placed              38,573       33,895
cell area placed (um2)    5,178        4,807
outline (um)              160.9 x 103.7  156.8 x 101.5
setup WNS, SS (ps)        +96.1        +93.0
setup TNS, SS (ps)        0            0
SLVT share                0.2%         0.1%
hold WNS, FF, ideal (ps)  +5.0         -2.4
========================  ===========  ===========

.. code-block:: text

   r04  worst slack max -90.85   (before placement repair)
   r04  worst slack max 101.41   (after repair, margin 100 ps)

The area script buys 3 ps for 4,900 more cells, so the flow keeps the speed
script (``ABC_AREA = 0``). The worst paths of r04 start at
``u_filter/check_fatal[2]`` (into the tracker's entry updates) and at
``u_walker/u_reread/read_ptr[0]`` (into the request queue count and the
filter address), all above +93 ps.

The hold misses at FF are the SRAM address pins of way 3, which need 50 ps of
hold, read with ideal clocks. They are left to hold repair after the clock
tree, which was not run here.
