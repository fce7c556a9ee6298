Runs
====

Each row is one run of the flow at full size, in the order in which they were made. For a placed run,
slacks are from the placed database at the slow corner (SS, 0.63 V, 100 C) with ideal clocks,
estimated wire parasitics, scan flops and clock gates in place, 5 % derates (10 % on the SRAMs) and
21 ps of setup uncertainty, hold is only a first look before the clock tree, and overflow is the density
overflow at which global placement stopped. For a run that ended at the clock tree, the figures are on
estimated wires with the tree built. For a routed run, WNS and TNS are setup at SS and hold is
at FF, both on extracted wires with the tree built, overflow counts the gcell edges over the derated
capacity at the end of global routing, and DRC counts the detailed router's markers. Area is that of
cells and macros (at the top, the partitions count as macros), and utilization is cells and macros
over the core at the floorplan (for the top, its own cells and pool SRAMs over the top region and north
strip), or at the end of routing for the routed runs.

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
ppht_accum                tree         -63.4    -134.0    -113.0    --       --    16,435      66.0   36,244   :doc:`clock_tree`
ppht_accum                tree         +0.1     0.0       +7.1      --       --    --          --     33,114   :doc:`clock_tree`
ppht_accum                final        +14.6    0.0       -4.7      1        0     16,235      65.0   33,836   :doc:`port_paths`
ppht_accum, chains        final        +2.5     0.0       +2.9      1        0     16,281      65.0   34,421   :doc:`port_paths`
ppht_accum, port buffers  final        +14.9    0.0       +3.7      1        0     16,319      65.0   34,379   :doc:`port_paths`
ppht_walker               final        +67.6    0.0       +12.2     46       0     18,716      63.0   11,315   :doc:`first_route`
ppht_walker, M5-M6 0.05   final        +69.4    0.0       +12.3     1        0     18,720      63.0   11,342   :doc:`first_route`
keady_ppht                routed       --       --        --        0        5     --          --     --       :doc:`first_route`
keady_ppht, strap halo    final        +14.7    0.0       +12.6     0        0     142,196     92.0   10,782   :doc:`first_route`
ppht_accum, clean build   final        +15.2    0.0       +3.7      1        0     16,299      65.0   34,126   :doc:`first_route`
ppht_walker, clean build  final        +69.4    0.0       +9.6      1        0     18,705      63.0   11,177   :doc:`first_route`
keady_ppht                final        +25.7    0.0       +11.8     0        0     142,170     92.0   10,531   :doc:`first_route`
keady_ppht, clean build   final        +20.3    0.0       +12.3     0        0     142,188     92.0   10,645   :doc:`first_route`
ppht_accum, release        final        +13.0    0.0       +3.2      1        0     16,300      65.0   34,131   :doc:`release_1.0`
ppht_walker, release       final        +27.1    0.0       +7.1      3        0     18,738      63.0   11,407   :doc:`release_1.0`
keady_ppht, release        final        +29.1    0.0       +10.3     1        0     142,174     92.0   10,540   :doc:`release_1.0`
keady_ppht_eco1, release   ECO          +29.1    0.0       +10.3     --       0     142,174     92.0   10,543   :doc:`release_1.1`
========================  ===========  =======  ========  ========  =======  ====  ==========  =====  =======  ===============================

Release 1.2's, 1.3's and 1.4's layouts have no row here, and every release is listed in :doc:`releases`. :doc:`release_1.4` gives the figures of release 1.4, which adds spare cells to release 1.3. Release 1.2's sign-off figures (slack,
power, drop) are in :doc:`release_1.2`. :doc:`speed_analysis` times release 1.2's layouts at 666
ps and sorts the failing paths by class, and :doc:`release_1.3` gives the 1.5 GHz grade's
figures against release 1.2's. The cell counts are placed standard cells, taps excluded. A dash marks a figure that was not kept for
that run. The synthesized counts and the choice of
``LANES`` are in :doc:`first_synthesis`. The accumulator RTL changed between the first and the clean
builds, which accounts for the change in its cell count as well as part of the change in its slack.

The routed runs' cell counts include the clock tree, the hold buffers and the port buffers, but not the
taps and fillers. The top's utilization is that of every cell, macro and partition over the whole die.
The clean builds were made with ``make final-all`` from the committed files, and sign-off's figures for
them are in :doc:`first_route`. The ECO row is release 1.1's functional ECO on release 1.0's routed
top (``make eco1-layout``), whose incremental global route reports no overflow figure of its own.
