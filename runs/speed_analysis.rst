Release 1.2 at 666 ps
=====================

Release 1.2 closes at 714 ps. Before any change for the 1.5 GHz grade, its routed layouts were
timed with `clk` at 666 ps and nothing else changed: the same netlists, parasitics, uncertainties
(21 ps setup, 8 ps hold), 5 % derates, port budgets and exceptions, with each one-period
``set_max_delay`` of the top set to 666 ps as well. Setup is taken at SS and hold at FF, each level
alone and all levels linked flat.

The layouts are a rebuild of release 1.2's files (``make final-all`` at 8 layout threads in a
checkout of ``6730463``), whose flat timing at 714 ps prints the release run's lines exactly. The
timing is ``make speed`` (scripts/speed/README.rst), run as::

    python3 scripts/speed/retime.py --build WT12/build --constraints WT12/constraints --period 666

with the layout tool named by ``LAYOUT``. Its parasitics are the project's own extraction, the one
that ``make flat-timing`` uses. Its hold figures for a partition alone read lower than sign-off's
(+1.7 ps against sign-off's +9.8 ps at 714 ps on the accumulator's broadcast feedthrough), so the
hold column below is a comparison between layouts, not a sign-off figure.

Summary
-------

.. table:: Release 1.2's layouts at 666 ps (ps)

   ===========  ===========  ==========  =================  ==========
   Scope        Setup worst  Setup TNS   Failing endpoints  Hold worst
   ===========  ===========  ==========  =================  ==========
   ppht_accum   -36.3        -6,339.3    511                +1.7
   ppht_walker  +22.2        0           0                  +9.8
   keady_ppht   -19.6        -231.0      20                 +9.6
   flat         -27.6        -13,293.2   1,440              +9.6
   ===========  ===========  ==========  =================  ==========

No hold check fails, since hold does not depend on the period. The lines of the run::

    speed: ppht_accum   setup worst   -36.3 ps, TNS   -6339.3 ps,   511 failing endpoints
    speed: ppht_walker  setup worst    22.2 ps, TNS       0.0 ps,     0 failing endpoints
    speed: keady_ppht   setup worst   -19.6 ps, TNS    -231.0 ps,    20 failing endpoints
    speed: flat         setup worst   -27.6 ps, TNS  -13293.2 ps,  1440 failing endpoints
    speed: FAIL: 1971 failing endpoints over the scopes

Classes
-------

Each failing endpoint's worst path is sorted by where it starts and ends
(scripts/speed/classes.py). The flat design has no failing path across a partition boundary: the
accumulator's failing port paths (broadcast, peak return, clock feedthrough) fail only against
the partition's own budgets.

.. table:: Failing classes at 666 ps, setup at SS (ps)

   ==============================  ===========  =========  =====  =============================
   Class                           Scope        Endpoints  Worst  Limited by
   ==============================  ===========  =========  =====  =============================
   broadcast (partition inputs)    ppht_accum   42         -36.3  port budget, hold buffers
   peak return (partition ports)   ppht_accum   113        -34.5  port budget, hold buffers
   lane read-modify-write          ppht_accum   249        -27.6  logic depth, hold buffers
   rho pipeline                    ppht_accum   106        -21.9  logic depth
   clock feedthrough               ppht_accum   1          -19.5  port budget
   peak station decision           keady_ppht   8          -19.6  logic depth in RVT cells
   stream ports                    keady_ppht   3          -19.2  port budget (fixed), depth
   dispatcher                      keady_ppht   9          -14.0  logic depth
   ==============================  ===========  =========  =====  =============================

Every other class passes at 666 ps. Of those the tightest are the walker's ``cfg_*`` inputs
(+22.2 ps, port budget and hold buffers), its pixel-state inputs (+25.8 ps), its stepper (+26.4
ps, from ``u_stepper.window_tag`` to ``u_corridor.step_entry``, 16 cells), the walker's un-vote
queue (+34.2 ps) and the top's loader (+12.1 ps) and register port (+39.3 ps). None of the
paths from or to the SRAMs, through their clock gates or into clock gate enables, and none of the
top's bus paths to or from a partition, is within 40 ps of failing in flat timing.

Broadcast and peak return inputs
   The worst path runs from ``bc_in_x[7]`` through the port buffer, three hold buffers and one
   AO32 to ``bc_x_q[7]``. It arrives at 743.7 ps (the 450 ps input delay after the clock's
   arrival at the reference register), and 99 of its 153 ps in cells are hold buffers, which
   hold repair put there because the input's minimum delay is 0 against a late capture clock::

       bc_in_x_7__root   BUFx4f_ASAP7_75t_SL   cell  25.3  at 769.6
       hold5240          BUFx2_ASAP7_75t_R     cell  30.3  at 801.5
       hold5241          BUFx4_ASAP7_75t_R     cell  39.2  at 840.8
       _52905_           AO32x1_ASAP7_75t_SL   cell  28.6  at 869.5
       hold5448          BUFx2_ASAP7_75t_R     cell  29.6  at 899.1

   ``pk_in_angle[5]`` to ``return_angle[5]`` is the same shape (port buffer, AND2 and two hold
   buffers, -34.5 ps), and ``pk_out_*`` misses by up to 22.1 ps against its 514 ps output delay.
   The budgets limit these paths, not the wires: in flat timing of the same layouts at 714 ps the
   broadcast into ``u_accum3`` met setup by 267.4 ps and the peak return hop from ``u_accum3`` by
   301.9 ps (the bus table of the rebuild, README, Bus plan).

Lane read-modify-write
   The worst path runs from ``write_word[10]`` to ``write_word[59]`` of lane 3 in group 3, 19
   cells, 573.1 ps in cells and 2.4 ps in wires, so placement and wire do not limit it. The first
   three cells are hold buffers (101 ps) on the registered write word, which also feeds the lane
   SRAM's data pins, whose 50 ps hold needs them::

       hold3893          BUFx4_ASAP7_75t_R     cell  41.0  at 387.0
       hold3894          BUFx4_ASAP7_75t_R     cell  33.5  at 420.5
       hold5982          BUFx2_ASAP7_75t_R     cell  26.4  at 447.0
       _30845_           INVx1_ASAP7_75t_R     cell  45.8  at 492.8
       ...
       _37090_           AO33x2_ASAP7_75t_L    cell  51.4  at 894.8
       _37091_           AO21x1_ASAP7_75t_L    cell  26.6  at 921.4

   The remaining 16 cells are the bypass compare and the count update, mostly in LVT and SLVT
   already. Logic depth limits the class. With the hold buffers moved off the compare's branch it
   would pass with 70 ps to spare.

Rho pipeline
   ``x_one_q[2]`` of group 0 to ``partial_sum[4]`` of lane 2, 11 cells, 549.2 ps in cells and
   5.6 ps in wires. Four full adders in a row (``FAx1``, 75 to 97 ps each, two in RVT) make the
   carry-save step. Logic depth and the adders' threshold voltage limit it::

       _49856_           AO332x1_ASAP7_75t_L   cell  74.4  at 511.6
       _49859_           FAx1_ASAP7_75t_L      cell  75.3  at 587.2
       _49860_           FAx1_ASAP7_75t_L      cell  79.1  at 666.5
       _49861_           FAx1_ASAP7_75t_R      cell  97.4  at 764.0
       _49864_           FAx1_ASAP7_75t_R      cell  75.4  at 864.3

Clock feedthrough
   ``clk`` to ``clk_out`` takes 52.6 ps through two BUFx6f cells. Its output delay of 593 ps
   bounds the chain to 714 - 593 - 21 = 100 ps, and at 666 ps the same delay leaves 52 ps. The
   budget limits it, not the chain.

Peak station decision (top)
   ``station_count_q[3][2]`` to ``decision_angle_q[7]`` of ``u_peak_station``, 11 cells, 490.9 ps
   in cells and 2.5 ps in wires, nine of them RVT compare cells (AO32, OA331, OA332, 44 to 77 ps
   each). Logic depth in RVT cells limits it: at 714 ps repair had no reason to swap them.

Stream ports (top)
   ``s_axis_tvalid`` to ``u_loader.fifo_count_q[1]``: the input delay of 290 ps is the
   specification's and stays, and 10 cells (277.3 ps, an FAx1 among them) follow the port
   buffer. Logic depth after the port limits it. ``m_axis_tready`` to the output queue's count
   misses by 4.1 ps in the same way.

Dispatcher (top)
   ``lfsr_q[17]`` to ``product0_q[11]``, 16 cells, 510.3 ps in cells and 2.7 ps in wires, a chain
   of FA and MAJ cells in LVT. Logic depth limits it.

Clock arrival limits no class. The launch registers of the failing internal paths sit within
the partition's own skew (10.6 ps at SS in the accumulator, rebuild's clock report), and no class
has a path to or from a register of another clock domain.

What follows
------------

Every failing class is within 37 ps, and none is limited by wire or placement. The fixes, in the
order of their size, are therefore:

- the partition's port budgets derived again, keeping each partition's inside share of release
  1.2 and taking the 48 ps from the outside share, which flat timing shows has over 200 ps to
  spare;
- the flow's synthesis, placement and repair run at 666 ps, within the 35 % SLVT bar, for the
  logic-depth classes;
- an RTL change only where those leave a class failing.

The result is in runs/release_1.3.rst.
