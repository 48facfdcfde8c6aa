Runs
====

Each row is a run that decided something. Timing is at SS with 5% OCV and
the constraints' uncertainty. Figures rest on the typical-only SRAM model
where a path meets an SRAM, so those are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - placed cells
     - utilization
   * - :doc:`r01_trial_placement`
     - f52fc70
     - clock tree
     - -2014 (placement), -342 (tree)
     - -82,738 (placement)
     - -45.5 (tree)
     - not routed
     - not routed
     - 84,984
     - 57.3%
   * - :doc:`r02_i3_loop`
     - 2ab6829
     - placement
     - +16.2
     - 0
     - not run
     - not routed
     - not routed
     - 91,428
     - not recorded
