Layout steps moved behind procs
===============================

The stage scripts used seven commands and options that OpenROAD does not
have. They were found by listing every command and option in ``flow/``,
``scripts/``, ``mk/``, ``constraints/`` and ``signoff/`` and comparing them
with OpenROAD's command list and each command's usage:

- the commands ``repair_routed_timing`` (ECO) and ``check_wiring`` (detailed
  route, ECO, flow check);
- ``repair_timing -hold_missed_only`` (clock tree, global route, ECO),
  ``clock_tree_synthesis -max_skew``, ``extract_parasitics -for_timing`` and
  ``detailed_route -droute_time_limit`` and ``-check_only``;
- the older option names ``report_checks -scene`` (flow check) and
  ``write_timing_model -corner`` (views), which OpenROAD spells ``-scenes``
  and ``-scene``.

The first two groups now sit in procs of the tools folder, one for each
repeated job and named for the step (``build_clock_tree``,
``repair_hold_misses``, ``extract_wires``, ``route_details``,
``count_wiring_faults``, ``check_route_rules``, ``repair_routed_block``). The
stage scripts source that file and call only OpenROAD's commands and these
procs. The two older option names were changed to OpenROAD's, which the
layout tool also takes.

The content stamps of every layout stage changed with the scripts, so the
whole layout was rebuilt from the synthesized netlist at 8 threads
(``make final views flow-check``, 9 minutes 20 seconds). Synthesis did not
rerun.

.. list-table::
   :header-rows: 1

   * - Result
     - Release 1.0 (commit fba6848)
     - After the move (commit 5ec5213)
   * - final DEF, MD5
     - 34abb558ec07e41a9f45b2bcd1c3d129
     - 34abb558ec07e41a9f45b2bcd1c3d129
   * - hand-off views (LEF, netlist, Liberty and SPEF at SS/TT/FF, SDC of both modes)
     - reference
     - byte-identical to release 1.0
   * - flow check
     - FLOW CHECK PASS
     - FLOW CHECK PASS, flow SS setup +4.75 ps, FF hold +13.21 ps, router DRC 0

The layout is unchanged, so no sign-off run was needed for this step.
