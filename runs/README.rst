Runs
====

Every run that decided something, newest last. Figures are those of the
named run only; the records beside this table give the tool's own lines.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - working tree before 566f6ae
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 14,008
     - synth_cells.rst
   * - CI placement
     - a532ff9 (FLOW_CI=1)
     - global placement, not legalized
     - not timed
     - not timed
     - not timed
     - not measured
     - none
     - 13,405 (synthesis)
     - ci_global_place.rst
   * - placement
     - 2d77e69
     - detailed placement
     - +3.8 (SS, ideal clocks)
     - 0.0
     - not judged before the tree
     - not measured
     - none
     - 13,405 (synthesis), 101,506 cells placed
     - place.rst
