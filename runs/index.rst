.. ----------------------------------------------------------------------------
.. index.rst: table of implementation runs
.. ----------------------------------------------------------------------------

####################
Levuka-TUE run table
####################

Every run of the flow that reached a stage is listed below. WNS and TNS are
setup at the SS corner in the func mode, hold is at the FF corner, both
before clock tree synthesis where the stage is placement. Area is the
standard-cell area without taps. Overflow and DRC counts stay empty until a
run reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - G
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - 6
     - placement
     - 99,234
     - +79.3
     - 0
     - -13.2
     - n/a
     - n/a
     - 14,194
     - p1_first_trial.rst
   * - P2
     - 5
     - placement
     - 87,336
     - +64.8
     - 0
     - -12.8
     - n/a
     - n/a
     - 12,434
     - p2_group_count.rst
   * - P3
     - 5
     - global route
     - 93,362
     - +15.7
     - 0
     - +5.2
     - 0
     - n/a
     - 13,163
     - p3_clock_tree.rst
