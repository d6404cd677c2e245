Release 1.2
===========

Release 1.2 adds the output stall flag, STATUS at register offset 0x010, as a metal-only change of the routed layout of release 1.1 (Solent-SIC specification, section Output stall flag, and Solent-SIC floorplan, section Metal-only changes). The RTL, reference model and testbench changes are the patch ``eco/stall_flag/stall_flag.patch``. The layout change is the stage script ``flow/stall_flag.tcl``, which connects 20 spare gates, an inverter, four buffers and one spare ``clk`` flop in five modules and routes the 56 nets whose pins change.

The release build is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder at commit 6ab0e07. It rebuilt the 1.1 base to its recorded sums, signed it off, built the change and signed it off::

    SIGNOFF PASS solent_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS solent_sic_stall_flag: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed on both layouts. On the changed layout the scan shift covered all 31 chains with the flag among the 96 spare flops, the four-state reset run passed on the routed netlist, and the pin assignment, placement, clock slew, trunk, Vt mix, grade and latency checks passed (``build/stall_flag/checks``).

On the same build, ``make views`` at commit 304561f built and read back every view of release 1.2 into ``build/stall_flag/views`` (the pin table matched the assignment for all 371 ports, the four timing views passed their comparison, and the spare map gave ``26 of 720 spare cells taken in 5 modules, 694 left``), ``make handoff-bad`` saw every guard fail on its bad input, and the release run of the change at the same commit ended::

    PASS  faults       2 of 2 items passed, 79 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS solent_sic_stall_flag: 31 passed; not applicable: antenna, rebuilt, levels

The routed DEF and GDS of both releases in that build have these sha256 sums. The base's equal those recorded for release 1.1 (``release_1_1.rst`` and ``eco/stall_flag/base.sha256``).

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/eco/solent_sic.def`` (release 1.1, the base)
     - ``51e994b5595c3eeb9ee16c1ca986ea2ece759d70d0820e77d1d3f4fb193ac34d``
   * - ``build/gds/solent_sic.gds`` (release 1.1)
     - ``e5693716264834d47b4deb09e77da0d25e8471679e8279e979bc45c33c2000e3``
   * - ``build/stall_flag/eco/solent_sic.def`` (release 1.2)
     - ``a18016196637b04948b7726db5edb86051962d843688973615d7ba94dd808328``
   * - ``build/stall_flag/gds/solent_sic.gds`` (release 1.2)
     - ``1d9028257391893c2d897519536aadb3cb943f49700645a5514f71bb6d30fa6b``

``make gds stall-flag-gds`` in a second fresh clone with an empty build folder, at commit 7d78767, gave the same four sums, so both releases rebuild from the committed files alone.

The change
----------

.. image:: solent_sic_stall_flag.png

The picture shows the nets of the change over the south-west corner of the layout (``make stall-flag-change-picture``): the stall from the west edge, the write and read decodes at the south edge, the flag at (52.4, 32.4) um and the read join beside the register port's read data at (71.8, 18.4) um.

The ECO stage log of the release build::

    56 nets touched
    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M2
    Metal Spacing        1
    [INFO DRT-0199]   Number of violations = 0.
    clear  setup at ss   265.1 ps, hold at ff    65.4 ps
    stall  setup at ss   231.9 ps, hold at ff    37.9 ps
    read   setup at ss   475.2 ps, hold at ff    73.9 ps

The router met every new wire in its first pass but one M2 spacing marker, which its second pass mended by moving one neighbour, ``_33951_``. The detailed router's 132 markers at the notch pins, which stand in every routed layout of this block, are unchanged.

The sign-off command's frozen check compared the changed layout with the routed DEF of release 1.1::

    PASS  frozen       10 of 10 items passed
    goals cells_added 0 (at most 0), cells_removed 0, cells_moved 0, cells_resized 0
    goals nets_rerouted 57 (at most 60)

Ports, clock tree, placement, base layers (cells and fill), pins, pin order, outline and the layers M8, V8 and M9 are unchanged. The 57 rerouted nets are the 25 new nets, the 31 existing nets whose pins change (five tie nets among them) and the one neighbour. The bound of 60 in the change's configuration allows the 56 nets of the change and up to four neighbours that the router moves to give a new wire its track.

A comparison of the two DEFs, net by net, gives the masks that the change re-cuts: wires on M2 to M7 and vias V1 to V6. M1, V7, M8, V8 and M9 are unchanged. The long runs (the stall, 63.6 um, and the buffered read select, 49.5 um) and the rerouted existing nets that had wires on M6 and M7 reach those layers. A trial with the change's signal layers held to M2 to M5 still changed a few M6 and M7 wires, because the old wires of tapped nets are removed, and it raised the worst slew of a write address net from 72.4 to 76.4 ps, so the layers were kept.

Before and after
----------------

Release 1.1 figures are those of its release build (``release_1_1.rst``). Release 1.2 figures are those of the release build above. Slack is the sign-off command's, on its own extraction, and the new paths are those of ``make new-paths``, which times them on the layout and parasitics of the change's sign-off run, one corner a session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Source
   * - Setup, core clock, SS
     - +33.0 ps
     - +33.0 ps
     - sign-off slack
   * - Hold, FF
     - +8.9 ps
     - +8.9 ps
     - sign-off slack
   * - Setup, register clock, SS
     - +273.7 ps
     - +273.7 ps
     - ``make worst-paths``
   * - Setup and hold, mode shift
     - +5,345 ps and +8.9 ps
     - +5,345 ps and +8.9 ps
     - sign-off slack
   * - Static IR drop, VDD and VSS
     - 1.40% and 1.47%
     - 1.40% and 1.47%
     - sign-off ir
   * - Worst clock-pin transition, SS, TT, FF
     - 45.0, 34.4, 31.1 ps
     - 45.0, 34.5, 31.1 ps
     - own check, clock slew
   * - Trunk on M6 and M7
     - 98.7% of 7,155 um
     - 98.7% of 7,155 um
     - own check, clock trunk
   * - Worst data transition, SS
     - 67.3 ps (``load_slew100340/A``)
     - 71.2 ps (``spare_2_0_nor0/B``)
     - sign-off electrical
   * - Port skew of ``clk``, SS
     - 14.9 ps over 259 port registers
     - 14.9 ps over 260, the flag among them
     - sign-off clocks
   * - Nets rerouted
     - none
     - 57 of 77,034 signal nets
     - sign-off frozen
   * - Layers changed
     - none
     - M2 to M7 and V1 to V6
     - DEF comparison
   * - Routed wire length
     - 337,527 um
     - 338,074 um
     - sign-off routing
   * - Placed cells and cell area
     - 71,844 and 9,127 um2
     - 71,844 and 9,127 um2
     - sign-off placement
   * - Power, TT, ``workload`` run
     - 195.2 mW
     - 195.1 mW
     - sign-off power
   * - Clear, ``s_axil_aclk`` to ``clk``, setup at SS and hold at FF
     - none
     - +278.6 ps and +62.0 ps
     - ``make new-paths``
   * - Stall, ``m_axis_rxout_tready`` to the flag
     - none
     - +237.2 ps and +36.4 ps
     - ``make new-paths``
   * - Read, the flag to ``s_axil_rdata[0]``
     - none
     - +481.3 ps and +72.2 ps
     - ``make new-paths``

Every margin of release 1.1 that the table lists is unchanged, the clock-pin transition at TT within 0.1 ps, because the change moved no cell and rerouted one wire beside its own. The worst path of each clock, IR drop and the clock tree are those of release 1.1. Power fell by 0.1 mW because the patched testbench's workload run differs from the base's, and the flag itself switches only on stalls.

The new paths keep at least 237 ps of setup at SS, against the plan's budgets of about 640 ps for the stall, 700 ps for the clear and 560 ps for the read in a period of 904 ps, since the wire came out shorter than budgeted (63.6 um behind the stall's buffer, two decodes in modules beside their sources) and the flag's clock arrives with the other port registers. Hold at FF keeps at least 36.4 ps, on the stall, whose input delay is 0 at FF.

The port paths of the views moved by at most 0.1 ps, except the input ``m_axis_rxout_tready``, whose port buffer now also drives the new stall gate 16.3 um away. Its worst path into the output buffer went from +169.5 to +164.8 ps of setup at SS, and its hold at FF from +15.7 to +17.0 ps (timing reports of ``make views`` on both releases). The receive interface's worst input stays that of ``s_axis_rxin`` at +161.5 ps.

One margin fell: the worst data transition at SS rose from 67.3 to 71.2 ps, at input B of ``spare_2_0_nor0``, the tap on write address bit 1. The write address flops stand in the pin strip at the south edge, and the nearest spare module, spare_2_0, stands about 16 um from them, so three of their nets (bits 0 and 1 and the zero test of bits 7:4, driven by an INVx1 or an AND4x1) carry 16.7 to 19.1 um of wire at SS. The cause is the place of the module, which a metal-only change cannot move. The limit of 80 ps holds with 8.8 ps to spare.

Verification of the change
--------------------------

The patched testbench keeps its twelve runs and checks every STATUS read at its exact edge against a port-level model of the flag, in the runs ``regs``, ``stalls``, ``reset_core``, ``reset_axil`` and ``reset_both``. Six mutations of the new logic made by hand (a clear without the data bit, without the strobe, with a wrong address bit, a stall not qualified by the core reset, a clear winning over a stall, a read sampling one core cycle early) each failed at least one run. On the patched RTL the sign-off command's coverage gave 98.8% of lines and 97.8% of branches, and its mutants 28 of 30 and 18 of 20, with the four survivors of release 1.1, none in the new logic (Solent-SIC verification).

Both planted faults of the change were caught in the change's sign-off::

    faults clear_ignores_data pass caught by bench:run/test=stalls: BENCH FAIL cycle 2888: read of STATUS
      accepted at 2806, rvalid raised at 2808: 00000000, flag after edge 2807 is 1
    faults spare_pin_moved pass caught by equiv:registers: 1 of 8306 registers' next states differ from the
      synthesised netlist: u_regs.s_axil_rdata[0]

The equiv check proved the next states of all 8,307 registers equal to the patched synthesized netlist, where the flag is ``u_regs.rxout_stall_seen`` and in the layout ``spare_2_1_flop0``, with no entry in the configuration. The command judged the spares and the renamed flag correctly, so no ``tool:`` row was needed.

What was not run
----------------

The flag was not simulated at gate level beyond the sign-off command's gate simulation of the twelve runs on the changed netlist. No antenna check ran, since the kit has no antenna rules, and the deck ran on 58 of the 289 windows as for every release. The first-term flag delayed by one cycle, the second change worked on paper, was not made.
