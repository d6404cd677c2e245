Release 1.1
===========

Release 1.1 is the layout of release 1.0 with spare cells and a written pin assignment. The RTL, constraints, outline, macros and targets are those of release 1.0, and synthesis gives the same netlist. The place stage adds 48 spare modules after the first global placement, the floorplan places every port from ``flow/pin_assignment.txt``, and the stitcher orders each chain between its fixed scan ports (Solent-SIC specification, sections Spare cells and Pin assignment, and Solent-SIC floorplan).

The release build is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder at commit 3382e63. It ended SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, levels and record not applicable) and every own check passed, the pin assignment check among them::

    SIGNOFF PASS solent_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS pin_assignment: 371 ports at their assigned places
    scan shift: 31 chains over 8303 of 8303 scan flops, 155 to 272 long, 96 of 96 spare flops among them
    SCAN SHIFT PASS

Its figures are in ``signoff.csv``. On the same build, ``make views`` at commit 84f2cdd built and read back every view (the pin table matched the assignment for all 371 ports, and the spare map listed 48 modules of 17 cells), ``make handoff-bad`` saw every guard fail on its bad input, and ``signoff run signoff/solent_sic.toml --release`` at commit 007c261 ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS solent_sic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The routed DEF and GDS of that build have these sha256 sums:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/eco/solent_sic.def``
     - ``51e994b5595c3eeb9ee16c1ca986ea2ece759d70d0820e77d1d3f4fb193ac34d``
   * - ``build/gds/solent_sic.gds``
     - ``e5693716264834d47b4deb09e77da0d25e8471679e8279e979bc45c33c2000e3``

``make gds`` in a second fresh clone with an empty build folder, at commit 5a67123, rebuilt synthesis and the layout and gave the same two sums, so the base rebuilds from the committed RTL and scripts alone.

Before and after
----------------

Release 1.0 figures are those of its final whole sign-off (commit 4fe68a9, ``signoff_final.rst``) and of the own checks and views on that build. Release 1.1 figures are those of the release build above. Slack is the sign-off command's, on its own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Source
   * - Setup, core clock, SS
     - +21.2 ps
     - +33.0 ps
     - sign-off slack
   * - Hold, FF
     - +8.3 ps
     - +8.9 ps
     - sign-off slack
   * - Setup, register clock, SS
     - +234.0 ps
     - +273.7 ps
     - ``make worst-paths``
   * - Setup and hold, mode shift
     - +5,336 ps and +8.3 ps
     - +5,345 ps and +8.9 ps
     - sign-off slack
   * - Static IR drop, VDD and VSS
     - 1.40% and 1.48%
     - 1.40% and 1.47%
     - sign-off ir
   * - Worst clock-pin transition, SS, TT, FF
     - 44.9, 36.8, 33.9 ps
     - 45.0, 34.4, 31.1 ps
     - own check, clock slew
   * - Trunk on M6 and M7
     - 98.8% of 7,481 um
     - 98.7% of 7,155 um
     - own check, clock trunk
   * - Global route overflow at the route stage
     - 0
     - 0
     - route stage log
   * - Synthesized cells
     - 41,329
     - 41,329, and 816 spare cells added in the layout
     - sign-off size, place stage log
   * - Placed cells
     - 60,501
     - 71,844, 71,028 without the spares
     - sign-off placement, spare map
   * - Cell area
     - 8,577 um2
     - 9,127 um2, 9,041 um2 without the spares
     - sign-off placement, spare map
   * - Utilization of the L, final
     - 61.5%
     - 64.2%, 63.8% without the spares
     - spare map of ``make views``
   * - Routed wire length
     - 333,902 um
     - 337,527 um
     - sign-off routing
   * - Scan chain wire, port to port
     - 17,369 um
     - 17,008 um
     - chain list of ``make views``
   * - Power, TT, ``workload`` run
     - 194.1 mW
     - 195.2 mW
     - sign-off power
   * - SLVT share of placed cells
     - 9.4%
     - 8.7%
     - own check, Vt mix

No margin of release 1.0 is lost beyond the spread of a rebuild. The clock-pin transition moved by 0.1 ps and the trunk share by 0.1 point, within the 44.7 to 45.7 ps that layouts with the same clock stage gave (``clock_slew_margin.rst``).

The port paths move with the placement, although every pin stands where it stood. On the hand-off SPEF the transmit reference inputs keep +11.1 ps of hold at FF against +17.1 ps in release 1.0, the register port inputs +12.0 ps against +8.4 ps, and the register port inputs +456.1 ps of setup at SS against +494.1 ps (timing reports of ``make views``; ``handoff_reports.rst`` now holds the excerpts of release 1.2, whose port paths differ from these by at most 0.1 ps except ``m_axis_rxout_tready``). The scan outputs lost most, +160.6 ps of setup at SS in the sign-off against +225.7 ps, because the stitcher no longer moves a port to its chain's last flop. Every port path keeps more than the block's worst hold of +8.9 ps and 160 ps of setup, so the timing views of release 1.0 do not serve release 1.1 and are rebuilt by ``make views``.

The cells and the utilization grew by more than the spares. Setup repair at the place stage first sizes cells, which met every path on this placement (+39.2 ps with the margin it keeps), and then tries a round of buffering, which it keeps whenever the worst slack gains. Here the round added 15,072 buffers and inverters and removed 1,658 for a gain of 0.4 ps (from +39.2 to +39.5 ps), where on the placement of release 1.0 it added 4,281 for 8.9 ps, of 4,845 over the whole repair (place stage logs).

The round is kept or dropped by a fraction of a picosecond, so any change of the placement can tip it. A layout whose placement changed only in its scan ports, with no spares, dropped the round and inserted 48 buffers. A build of release 1.1 with ``-skip_buffering`` in the place stage's setup repair gave 61,191 placed cells and 8,661 um2, release 1.0 plus the spares, with the same IR drop and 194.6 mW, but 19.2 ps of setup at SS, 2.0 ps less than release 1.0. That setting was not kept, so the place stage repairs as in release 1.0 and release 1.1 carries about 10,500 more inverters and buffers at 0.5% more power.

Spare cells
-----------

The place stage log gives 48 modules, 816 cells and 85.4 um2. The clock stage's report of each spare flop against the median of the flops within 10 um (``build/cts/spare_clocks.txt``) ended with::

    spare flop clock against the flops within 10 um: worst -13.6 ps at ss (spare_2_2_flop0), +6.9 ps at ff (spare_1_3_flop0)

The 62 flops on lane gates lie within -4.9 to +4.2 ps at SS and -2.1 to +2.4 ps at FF of their neighbours, and the 34 ungated flops of the elbow within -13.6 to +9.8 ps and -4.2 to +6.9 ps. The worst of all, ``spare_2_2_flop0``, is an ungated elbow flop clocked early, which costs no setup on a path that it would launch.

The sign-off command judged the spares before routing, with the structure, equiv and rtl checks on the placed netlist of the release build (``signoff run signoff/solent_sic.toml --only structure,equiv,rtl -D stage=place --out build/signoff_place``)::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1174 of 27388 compare points rest on 20000 random cycles

The command needed no entry for the tied spares, and the whole sign-off of the routed layout passed the same checks. The scan shift simulation of the routed netlist shifted every chain with no wrong or unknown bit, and counted all 96 spare flops on the chains.

Two changes were worked on paper against the map (Solent-SIC floorplan, then section Two metal-only changes, now Metal-only changes). A delayed lane control term takes one spare flop and a few tens of um of wire in eight of the ten lanes. A status bit at a new register address takes 20 cells from four modules, because a new word needs a full decode of both held addresses, so the five modules at the register port hold about two such bits. The mix and the 21.6 um pitch were kept. The lane rule, which clocks a module by the lane span it stands in, meets a limit in lanes 5 and 7, whose accumulators stand in the elbow, where the modules take the ungated clock. There the delayed flag takes 164.5 and 89.5 um of new wire.

Pins and chains
---------------

The pin assignment matched the pin table of release 1.0 port by port (``pin_assignment.rst``), and the check passed on the release build. The stitcher gave the register domain the port pair of chain 7, and the chains run 17,008 um from port to port on the routed layout against 17,369 um in release 1.0, whose ports moved to the chain ends.

What was not run
----------------

The spare cells were not used in any change, so no metal-only change was routed or signed off. The two worked changes were neither simulated nor timed.
