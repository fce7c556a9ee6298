Register capture at reg_rst_n
=============================

The ``reg_clk`` half of the register port (``ppht_register_bridge``) captures a request into
``request_q``, ``hold_we_q``, ``hold_addr_q`` and ``hold_wdata_q`` at one ``reg_clk`` edge, and the
``clk`` half (``ppht_register_file``) performs it. In release 1.5 the capture enable takes
``reg_reset_n``, which ``reg_rst_n`` clears at any time relative to ``reg_clk``. The enable reaches
its flops through a buffer tree, so a reset asserted just before an edge can stop some flops of a
capture and not others. The request level and the write data then take the new request while the
write enable and the address keep the last one, and the ``clk`` half performs a write that was never
requested. Release 1.6 takes the reset term of the enable from ``port_open_q``, a ``reg_clk`` flop that
follows the ``reg_clk`` reset synchronizer, so the enable changes only at ``reg_clk`` edges.

The rule that the test checks is given in the Resets section of *Keady-PPHT interface*. A request that
the port had captured is performed exactly once without ``reg_ack``, and one not yet captured is
ignored. Registers keep their values through ``reg_rst_n``.

Testbench
---------

``tb_reg_capture.sv`` wires both reset synchronizers, the bridge, the register file and the
``reg_ack`` gate as ``keady_ppht`` does, with ``reg_clk`` at 4 ns and ``clk`` at 666 ps or 714 ps. It
runs on a copy of the bridge that ``run.sh`` writes, in which the capture is split into two groups of
flops, each with its own delay on the capture enable. Each run makes one group 40 ps late.

.. list-table::
   :header-rows: 1

   * - Run
     - Enable delay to ``request_q`` and ``hold_wdata_q``
     - Enable delay to ``hold_we_q`` and ``hold_addr_q``
   * - request late
     - 40 ps
     - 0 ps
   * - hold late
     - 0 ps
     - 40 ps

Every step of the test does the following:

#. Write an RW register, read it back and write it again, each access with ``reg_ack``. This leaves
   a write of that register in the hold registers.
#. Raise a read or write of another RW register 2 ns before the capturing ``reg_clk`` edge. A read
   drives ``reg_wdata`` at 0.
#. Assert ``reg_rst_n`` at the step's offset from the capturing edge, drop ``reg_req`` 2 ns after
   that edge and release ``reg_rst_n`` 3 ns after it.
#. Wait for both halves to go idle, then read back THRESHOLD, MIN_LENGTH, MAX_GAP and SEED.

A step fails if ``reg_ack`` rises for the request, if more than one access is performed, if the
access performed is not the request, or if a register holds anything but its old value or, for the
target of a write, the request's value. ``reg_ack`` must also be low at every ``reg_clk`` edge while
``reg_rst_n`` is low. A step that passes counts as performed (one access) or ignored (none). An access
whose fields come partly from the request and partly from the previous write is reported as a
mixed-field write.

The test starts with the case of the fault. THRESHOLD is written with 0x10, read back and written
again, and a read of STATUS is then cut by ``reg_rst_n`` asserted 20 ps before its capture. It then
sweeps the assertion in 5 ps steps from -203 ps to 202 ps around the capturing edge, and from
-4203 ps to -3798 ps around the edge before it. Each step runs a read and a write of each of
THRESHOLD (0x010, 8 bits), MIN_LENGTH (0x014, 10 bits), MAX_GAP (0x018, 8 bits) and SEED (0x01C,
32 bits). The previous write goes to the next register of that list, with a value that differs from
the request's data, so a mixed-field write always changes it. The offsets are kept off multiples of
5 ps because an assertion in the same time step as a clock edge, or as the end of an enable delay,
would be decided by the order of evaluation.

Running
-------

Write the patched copies with ``make r16-source`` and ``make eco2-source``, then run:

.. code-block:: sh

   eco/3_status_phase/reg_capture/run.sh --rtl build/keady_ppht_r16/src/rtl --work build/capture_new
   eco/3_status_phase/reg_capture/run.sh --rtl build/keady_ppht_eco2/src/rtl --work build/capture_old --expect-fail

.. list-table::
   :header-rows: 1

   * - Option
     - Meaning
   * - ``--rtl DIR``
     - RTL folder of a patched copy. The script wires ``reg_reset_next_n`` if the bridge has that
       input.
   * - ``--work DIR``
     - Folder for the bridge copy, the Verilator build and the logs (default build/capture_sweep).
   * - ``--expect-fail``
     - Pass only if the design fails on mixed-field writes and on nothing else.

The script builds with Verilator, runs both orders at both ``clk`` periods and prints each run's
summary. The last line is PASS or FAIL, and the exit status is 0 only with PASS. The logs
(``request_late_clk666.log`` and so on) give the counts for every offset. The copy of the bridge is
not written, and the script fails, if the capture block or the ``accept`` enable of the bridge no
longer has the form that the split expects.

With ``--expect-fail`` every run must finish, the case must fail on a mixed-field write at both
``clk`` periods in the request-late runs, and every failed step must hold a mixed-field write. A
build error, a time-out or any other failure gives FAIL.

Results
-------

The last results were made with Verilator 5.046 on the copies written by ``make r16-source`` and
``make eco2-source``, with the two commands above. In that copy of release 1.6, ``port_open_q``
samples ``reg_reset_n``. A form of the bridge in which it sampled the synchronizer's first stage
through ``reg_reset_next_n`` gave the same counts. Each script took 6 s to 7 s, nearly all of it in
the build, and each run simulates 290 µs in about 0.3 s. The counts are out of 8 requests per offset
and are the same at 666 ps and 714 ps.

.. list-table:: Release 1.6, both orders
   :header-rows: 1

   * - Window
     - Offset
     - Performed
     - Ignored
     - Failed
   * - capturing edge
     - -203 ps to 202 ps
     - 8
     - 0
     - 0
   * - edge before
     - -4203 ps to -4003 ps
     - 0
     - 8
     - 0
   * - edge before
     - -3998 ps to -3798 ps
     - 8
     - 0
     - 0

.. list-table:: Release 1.5
   :header-rows: 1

   * - Run
     - Window
     - Offset
     - Performed
     - Ignored
     - Failed
   * - request late
     - capturing edge
     - -203 ps to -43 ps
     - 0
     - 8
     - 0
   * - request late
     - capturing edge
     - -38 ps to -3 ps
     - 0
     - 0
     - 8
   * - request late
     - capturing edge
     - 2 ps to 202 ps
     - 8
     - 0
     - 0
   * - hold late
     - capturing edge
     - -203 ps to -3 ps
     - 0
     - 8
     - 0
   * - hold late
     - capturing edge
     - 2 ps to 202 ps
     - 8
     - 0
     - 0
   * - both
     - edge before
     - -4203 ps to -3798 ps
     - 0
     - 8
     - 0

In release 1.5 with the request group late, the case fails as follows, and all 65 failed steps
(64 of the sweep and the case) are mixed-field writes:

.. code-block:: text

   case: after the capturing edge the request level is 1, write enable 1, address 010, write data 0x00000000
   TEST FAIL case at 292000 ps: mixed-field write: write of 010 with data 0x00000000 performed for the read of 004 after the write of 010
   TEST FAIL case at 316000 ps: THRESHOLD reads 0x00000000, expected 0x00000010

In the hold-late runs of release 1.5 the case is ignored. In release 1.6 the case is performed once, as a read of STATUS without ``reg_ack``, and THRESHOLD
keeps 0x10. Every request is captured whole at the capturing edge, because ``port_open_q`` changes
only at ``reg_clk`` edges. In this simulation, whose reset path has no delay, it falls at the first
``reg_clk`` edge after the assertion, so a request raised after ``reg_rst_n`` is asserted is still
captured at that edge and performed without ``reg_ack``, as the edge-before window shows, where
``reg_req`` rises 1.8 ns to 2 ns after the assertion. In the layout the reset reaches the
synchronizer up to one ``clk`` period after the pin, so where it falls less than that before the
first edge, the next edge may capture too. Note that the
request is then performed a second time, with ``reg_ack``, if ``reg_req`` is held until after the
reset. The test drops ``reg_req`` inside the reset and does not cover that case.

The simulation has no delays other than the enable delays of the split, and it does not model
``port_open_q`` resolving late after sampling a reset that falls close to its edge.
