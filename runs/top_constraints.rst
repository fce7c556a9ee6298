Top-level constraints
=====================

The top was first placed with its partitions as views of their placed databases. Its worst paths ran
from the last flop of an accumulator chain back down the stack to a scan output::

    Startpoint: u_accum3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[6] (output port clocked by clk)
       269.0  269.0 ^ u_accum3/scan_out[0] (ppht_accum)
       104.6  373.6 ^ u_accum2/scan_out[2] (ppht_accum)
       102.5  476.1 ^ u_accum1/scan_out[4] (ppht_accum)
        77.9  554.0 ^ u_accum0/scan_out[6] (ppht_accum)
                702.0   data arrival time
                550.0   data required time
               -152.0   slack (VIOLATED)

Each partition meets its own scan budget, but chains 0 to 7 return through up to three partitions with
no register, which the per-partition budgets of 143 ps do not add up to. The scan outputs have no
function while scan enable is low, so the functional SDC drops their setup check. Shift mode times
them at 10 ns, and hold stays checked in both modes.

=============================  ==========  ==========
Top, placed                    WNS ps      TNS ps
=============================  ==========  ==========
before                         -152.0      -362.5
scan output setup dropped      +17.1       0.0
=============================  ==========  ==========

The worst path is now in the peak station (``station_count_q`` to ``decision_angle_q``).

Early check
-----------

An early sign-off check of the top's SDC on the placed DEF, with a scratch configuration that points at
the partitions' views, then found nine unconstrained endpoints::

    fail endpoints/func: 9 endpoints are unconstrained: u_accum1/acc_id_in[0], u_accum1/acc_id_in[1],
         u_accum1/scan_en, u_accum2/acc_id_in[0], u_accum2/acc_id_in[1] and 4 more

The partition index is counted up from the constant 0 at ``u_accum0``, and scan enable passes up the
stack unchanged, but a view's arcs carry no logic function, so the timer saw no value on these pins.
The SDC now states the values where they enter ``u_accum1`` to ``u_accum3``. A second run found that
the bound on the clk reset's crossing into the reg_clk half matched no path in shift mode, where scan
enable holds that reset released, so the shift SDC leaves it out. The last early run of the top, with
``signoff/keady_ppht.toml`` on the placed DEF::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    SIGNOFF PARTIAL keady_ppht (not signed off): 5 passed

The partitions' SDCs first failed only ``sdc``, while their configurations listed no port budgets::

    fail input_delay/func: acc_id_in[0], acc_id_in[1]: no [[timing.port]] gives input_ns
         (the SDC has [0, 0.3] ns as written at SS); ...

With the budgets listed, the early runs of both partitions on their placed DEFs end as the top's does::

    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL ppht_accum (not signed off): 5 passed
    SIGNOFF PARTIAL ppht_walker (not signed off): 5 passed

Not checked here: slack with a built clock tree, and the timing of the reset assertion at the gated
outputs, which passes the synchronizers' asynchronous clear and is bounded only at the clear pins.
