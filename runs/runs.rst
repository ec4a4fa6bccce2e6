Runs
====

Each row is a run that decided something; its record gives the paths and the reasons. Slack is at
the slow corner, hold at the named corner. Placement slack is against ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router violations
     - Cells
   * - channel_placement, first RTL
     - dint_channel
     - placement
     - +23.2 ps
     - 0
     -
     -
     -
     - 36,885
   * - channel_placement, review fixes in
     - dint_channel
     - placement
     - -34.7 ps
     - -363 ps
     -
     -
     -
     - 35,114
   * - channel_placement, shortened RTL, 60%
     - dint_channel
     - placement
     - +16.3 ps
     - 0
     -
     -
     -
     - 33,359
   * - channel_route, fenced channels
     - dint_channel
     - detailed route
     - -73.7 ps
     - -4,711 ps
     - +3.2 ps (fast)
     - 18,831 at global route
     - 1,000
     -
   * - channel_route, shortened RTL
     - dint_channel
     - detailed route
     - -131.3 ps
     - -26,276 ps
     - -66.5 ps (fast)
     - not read
     - 29,413
     -
   * - top_placement, placed partition views
     - dint_top
     - placement
     - -4.2 ps
     - -8.0 ps
     -
     - none
     -
     - 49,907 in the spine

Records: ``first_synthesis.rst``, ``channel_placement.rst``, ``channel_route.rst``,
``top_placement.rst``, ``mutants.rst``, and excerpts of the sign-off reports in
``signoff_excerpts.rst``. Pictures: ``dint_channel_place.png`` and
``dint_top_place.png``, both of the placed levels.
