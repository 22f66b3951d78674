Run 11: global routing of run 10's tree
=======================================

``make groute FLOW_DIR=build/flow_be FLOW_THREADS=8`` routed run 10's third
tree globally with signals on M2 to M7, clock nets on M5 to M7 with double
spacing and an adjustment of 0.25 on every layer. The first version of
``flow/scripts/groute.tcl`` also repaired on the global routes, as the flow
through placement does on its estimates::

    [INFO RSZ-0034] Found 45 slew violations.
    [INFO RSZ-0038] Inserted 149 buffers in 45 nets.
    [INFO RSZ-0094] Found 195 endpoints with setup violations.
         0* | ... |  -70.975 |   -10530.5 |    -3159.7 |    195 | u_var_blend.window_sum_h_5\[11\]$_DFF_P_/D
       538* | ... |  -16.115 |    -8782.1 |      -17.4 |    195 | u_var_blend.window_sum_h_5\[11\]$_DFF_P_/D

Setup repair took about 30 minutes to reach -16.1 ps, and hold repair then
ran for over 15 minutes without an end. A stack taken from the running
process showed the cause: every hold buffer routes its nets again before the
next is placed (``RepairHold::makeHoldDelay`` calls
``EstimateParasitics::updateParasitics``, which calls
``GlobalRouter::updateDirtyRoutes``). The run was stopped after 2,997 s, and
repair moved to a stage of its own on the routed database, where the
parasitics come from extraction and nothing is routed until the end.

The second version routes and reports only. It took 507 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1047040        310514           29.66%             0 /  0 /  0
    M3             1414108        506897           35.85%             0 /  0 /  0
    M4             1085364        143060           13.18%             0 /  0 /  0
    M5             1199746         84412            7.04%             0 /  0 /  0
    M6              942295         55839            5.93%             0 /  0 /  0
    M7              952980          3352            0.35%             0 /  0 /  0
    Total          6641533       1104074           16.62%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 789854 um

    setup WNS at SS     -92.4 ps
    setup TNS at SS  -11511.0 ps
    hold WNS at FF      -18.1 ps
    hold TNS at FF   -2330.0 ps

The worst setup path is a clock gating check. A gate copy's enable is driven
over 395.5 ps of wire with so slow a slew that the ICGx2 asks for 212.8 ps of
setup. The copies multiplied the enables' loads, and the repair after the tree
buffered them against placement estimates, which the routes exceed. The first
version's repair_design removed these paths, and the var_blend paths at
-71 ps remained. These are left to the ECO stage.

Detailed routing started on this database, against the rule of routing in
detail only with timing nearly met, because no repair on the global routes
could finish in the time available. Its first pass took 28 minutes at 8
threads, beside another 8-thread route on the machine, and ended with 20,414
violations. The run was stopped after 48 minutes, in its second pass, so
that the other route could have the cores. The ECO, final and GDS stages
have not run on this placement, and nothing here has been through sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Cells
     - Utilization
   * - stitch
     - 47 s
     - 85,825
     - 54.49%
   * - cts (run 10, third tree)
     - 638 s
     - 94,078
     - 56.35%
   * - groute, second version
     - 507 s
     - 94,078
     - 56.35%

Cells are standard cells without taps and fill, and utilization counts cells,
taps and macros over the core (``make stages``).
