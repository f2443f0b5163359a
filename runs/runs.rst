.. ----------------------------------------------------------------
.. runs.rst
.. Table of layout and sign-off runs
.. ----------------------------------------------------------------

=================
Umtata-RPI Runs
=================

Each row is one run of the flow that decided something. Slacks are at the
slow corner for setup and the fast corner for hold, in ns. Overflow is the
global router's, in tracks. Area is the standard-cell area without the
macros. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - placement, regions holding registers only
     - --
     - --
     - --
     - 927,000
     - --
     - --
     - trial netlist, section 3
   * - P2
     - placement, read and write logic pulled into the regions
     - +0.026
     - 0.000
     - +0.019 (ideal clocks, slow corner)
     - 2
     - --
     - 8,049
     - trial netlist, section 3
