Runs
====

Each row is one run of the flow at full size, in the order in which they were made. Slacks are from
the placed database at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, estimated wire
parasitics, scan flops and clock gates in place, 5 % derates (10 % on the SRAMs) and 21 ps of setup
uncertainty. Hold is read with ideal clocks and is only a first look before the clock tree. Overflow
is the density overflow at which global placement stopped, since no run has been routed yet, so the
DRC column is empty. Area is that of cells and macros, and utilization is cells and macros over the
core at the floorplan (for the top, its own cells and pool SRAMs over the top region and north strip).

========================  ===========  =======  ========  ========  =======  ====  ==========  =====  =======  ===============================
Level                     Stage        WNS ps   TNS ps    Hold ps   Overfl.  DRC   Area um2    Util.  Cells    Record
========================  ===========  =======  ========  ========  =======  ====  ==========  =====  =======  ===============================
ppht_accum, 296 x 102     placed       -21.2    -105.5    +0.3      --       --    15,603      52.8   30,357   :doc:`outline`
ppht_accum, 278 x 93      placed       -21.7    -207.2    -2.1      --       --    15,590      61.8   30,191   :doc:`outline`
ppht_accum, 278 x 93      placed       -8.0     -26.0     -2.5      --       --    --          61.8   30,133   :doc:`clock_feedthrough`
ppht_walker               placed       +36.8    0.0       +10.9     --       --    18,553      62.0   9,849    :doc:`first_placement`
keady_ppht                placed       -152.0   -362.5    -2.6      --       --    142,088     44.7   10,049   :doc:`top_constraints`
keady_ppht                placed       +17.1    0.0       +8.6      --       --    142,117     44.7   9,922    :doc:`top_constraints`
ppht_accum, clean build   placed       -7.9     -29.2     -2.1      0.100    --    15,791      62.2   29,169   :doc:`first_placement`
ppht_walker, clean build  placed       +34.4    0.0       +7.9      0.100    --    18,580      62.0   9,923    :doc:`first_placement`
keady_ppht, clean build   placed       +11.3    0.0       -0.3      0.099    --    142,116     44.7   9,954    :doc:`first_placement`
========================  ===========  =======  ========  ========  =======  ====  ==========  =====  =======  ===============================

The cell counts are placed standard cells, taps excluded. A dash marks a figure that was not kept for
that run. The synthesized counts and the choice of
``LANES`` are in :doc:`first_synthesis`. The accumulator RTL changed between the first and the clean
builds, which accounts for the change in its cell count as well as part of the change in its slack.
