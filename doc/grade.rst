Long-life grade set-up
======================

Solent-SIC is closed on the long-life grade: the slow corner (SS, 0.63 V, 100 C) with on-chip variation and aging for setup, and hold at SS and FF without aging on its data paths. The grade set-up is not committed. It is generated at build time from the installed ASAP7 kit by ``scripts/grade_setup.tcl`` (``make grade``), which reads the kit's Liberty files through the lists of ``flow/liberty/`` (one for each corner, naming every file by version), its technology LEF and the platform's routing settings, and writes into ``build/grade``:

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Contents
   * - ``grade.sdc``
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``, after the clocks and drivers
     - Derates and transition limits
   * - ``clock_trunk.tcl``
     - The clock tree step
     - Routing layers of the clock trunks
   * - ``grade.txt``
     - Engineers
     - What was read from the kit, and the values written

The stage is redone when the content of the script, ``design.json`` or any kit file that it reads changes.

Derates
-------

.. list-table::
   :header-rows: 1

   * - Delay
     - Early
     - Late
     - Made of
   * - Cells
     - 0.95
     - 1.09
     - 5% variation, and 4% aging on the late side
   * - Nets
     - 0.95
     - 1.05
     - 5% variation
   * - Macros with only a typical view
     - 0.90
     - 1.14
     - 10% for the typical view, and 4% aging on the late side

A macro has only a typical view when every Liberty file that the kit holds for it is made at one operating point. In the installed kit this holds for all three macros of the design (fakeram7_256x32, fakeregfile_64x64 and fakeregfile_32x46), whose single view is made at 0.7 V and 25 C. Their derates are set on the library cells, so they replace the cell derate on those instances only.

Transition limits
-----------------

Data nets are limited to 80 ps (``set_max_transition`` on the design) and clock paths to 50 ps (``-clock_path`` on every clock). The kit's own limits are 320 ps on the cells and 227 ps on the macro pins.

Clock trunks
------------

A trunk is every clock net above the leaf buffers, including the nets into and out of clock gates that drive buffers. Trunks are routed on M6 (horizontal) and M7 (vertical). ``clock_trunk.tcl`` sets the variable ``clock_trunk_layers`` and runs ``set_routing_layers -clock M6-M7``. The global router applies the clock range to non-leaf clock nets only, so leaf nets keep the signal layers. The platform's own routing set-up sets the clock range to M4-M7, so the file must be sourced after it.

Only tightening
---------------

The generator removes its earlier output and stops with an error when the set-up would be looser than the kit, so no SDC can read a stale set-up:

* a Liberty file of the kit limits transition below 80 ps, or below 50 ps for clocks,
* a Liberty file of the kit carries derates or OCV tables of its own, which flat derates would replace,
* M6 or M7 is not a routing layer of the technology LEF, the two run the same way, or they leave the platform's clock range (``MIN_CLK_ROUTING_LAYER`` to ``MAX_ROUTING_LAYER``, M4 to M7),
* an early derate would exceed 1 or a late derate fall below 1.

Hold in one timing session
--------------------------

Setup and hold are timed in one session for each mode and corner, with the derates above. In a setup check the launch clock path and the data path take the late derates and the capture clock path takes the early ones. In a hold check this is reversed: the launch clock path and the data path take the early derates, which hold only the 5% variation, and the capture clock path takes the late derates, 1.09 on cells with the 4% aging included.

Aging therefore enters a hold check only through the capture clock, which it makes later. Hold slack is the data arrival less the capture clock arrival and the hold time, so a later capture edge can only lower it. Common path pessimism removal takes the derate difference off the part of the tree that launch and capture share, so the aging acts on the capture branch below the point where the two paths part. Against a session with a late cell derate of 1.05, every hold slack is smaller or equal, by at most 4% of that branch's cell delay, and no setup or hold check gains slack. The data paths of hold checks stay fresh, as the grade requires.
