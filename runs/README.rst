Runs
====

Each run that decided something has a record beside this table. Figures are
at ss_100C_1v60 with 5% derates and the specification's uncertainty unless
the record says otherwise. WNS and TNS are for ``clk_core`` in mode
``func``. Hold, overflow and DRC are given once the stage that produces them
has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - r01
     - 17bf4aa
     - synthesis, 2 to 4 taps
     - +1.49 (no wires)
     -
     -
     -
     -
     - 0.69 at 3 taps
   * - r02
     - 5681a9e
     - detailed placement
     - -1.208 (-0.120 register to register)
     - -10.4
     -
     -
     -
     - 0.49 synthesized, 0.60 placed
   * - r03
     - 0c1c77a
     - detailed placement
     - -0.377
     - -4.4
     -
     -
     -
     - 0.60 placed
   * - r04
     - 68cd549
     - global routing
     - -0.15 after the tree (placement wires), -4.85 at global routing
     - -0.27 after the tree
     - +0.04 after the tree
     - 116, 0 after repair
     -
     - 0.49 synthesized
   * - r05
     - 813cbea
     - GDS and full sign-off
     - -2.57 at global routing, -4.20 extracted (sign-off)
     - -891.6 extracted
     - +0.033 in func, -2.51 in shift
     - 157 at the end of global routing
     - 35,598 router markers, 8,406 in the kit's deck
     - 0.49 synthesized, 0.64 placed
