Release 3.1
===========

Release 3.1 adds STATUS bit 1, RXOUT_CLIP, to the L of release 2.0 and to the rectangle of release 3.0 as a change in their metal layers, built from their own spare modules. The change may re-cut M2, M3, M4, V1, V2 and V3 alone. This record keeps the readings that chose the mapping, the three mappings that were tried against the setup goal, the sign-off of both changes and what stays open.

Method
------

Release 1.2 destroyed the wires of every touched net and routed them again, so tapped nets were rerouted whole, a neighbour moved, and two long runs reached M6 and M7: twelve masks were cut again. The stage of release 3.1 routes the changed nets in a scratch copy of the patched layout in which every other net is special, with its shapes held as special wires, and splices the new wires into the patched DEF (Solent-SIC floorplan, section Output clip flag). A tapped net keeps every old wire and gains a branch from one of its old pins.

Three faults of the first runs shaped the stage:

- A branch taken from the nearest old pin of ``_08048_`` on the derivative (``_49449_/B``) ended one end-of-line space short of ``_11956_``, a neighbour's wire end, and the router could not clear it (``Lef58SpacingEndOfLine`` in the scratch report). The mapping names the flop's QN as that branch's start.
- A branch from a flop's scan input found no access point beside the old via (``DRT-0073`` on ``u_regs.write_data[4]/SI``), so scan pins are never taken as the start of a branch.
- With the old pins of a tapped net left unconnected in the scratch copy, the router reported 227 violations between the held wires and those pins. They move with the held wires to the held net now, and the scratch report holds only one short and one small M1 area at each branch start, 21 a block, which are the new via beside the old one on the same pin. The router's own check of the spliced layout, and the sign-off's routing, DRC and LVS checks, find nothing there.

Readings before the mapping
---------------------------

``scripts/clip_taps.tcl`` read both released layouts on the sign-off's SS extraction (table in Solent-SIC floorplan, section Output clip flag). The residual stage had +24.0 ps on the L and +22.4 ps on the derivative against a goal of +21.2 ps. Each detect is the AO32 that selects the saturation of its part's 15 lower bits, or on the L its buffered copy, so its loads are the multiplexers ahead of the residual register and every path through it is a residual stage path. Stage 11 of the result pipeline selects the receive sample of each branch and lies on the same paths (+27.0 and +26.8 ps). Stage 10 has over 540 ps.

Three mappings
--------------

.. list-table:: Setup at SS of each mapping (ps)
   :header-rows: 1

   * - Mapping
     - Block
     - Stage timing, worst
     - Sign-off, worst
     - Slack through the detects, before and after
   * - Base
     - L / derivative
     - +17.6 / +21.3
     - +21.3 / +21.4
     - 
   * - 1. Both result stages through an AND2 beside their flops, detects' copies tapped
     - L
     - +7.4
     - not run
     - stage 11 18.1 to 7.4, I copy 18.6 to 7.4 (stage timing)
   * - 1. The same with a buffered copy of stage 11, 26 um from the AOI22
     - derivative
     - +6.0
     - not run
     - ``_16532_`` 24.7 to 6.0 (stage timing)
   * - 2. Second result cycle from a spare flop that holds stage 10, detects tapped at the old pin nearest to the module
     - L
     - +14.1
     - +19.7
     - I 24.8 to 21.0, Q 24.5 to 19.7 (sign-off extraction)
   * - 2. The same
     - derivative
     - +19.2
     - +19.5
     - I 24.4 to 19.5, Q 22.4 to 20.3 (sign-off extraction)
   * - 3. As 2, with the I detect's branch from its driver
     - derivative
     - +18.5
     - not run
     - I 24.1 to 18.5 (stage timing)

Any new load on a net of stage 11 costs the residual stage directly, so mapping 2 takes the second result cycle from a spare flop of its own, which holds stage 10 one cycle later and equals stage 11 outside a core reset (Solent-SIC specification, section Output clip flag). The detects cannot be avoided: the qualified clip needs both, the nearest module is 2.5 to 9.1 um from them, and the pin of the AOI22 alone adds about 0.6 fF to a net whose every load is on the stage's worst paths. The worst path of the L's change runs from ``u_sequencer.result_index[1]`` through the Q detect's copy (``rebuffer103057``, 9.3 to 11.4 fF) to ``u_residual.residual[23]``, and that of the derivative through its I detect to ``u_residual.residual[13]``. Mapping 2 is the release. It misses the setup goal by 1.5 ps on the L and 1.7 ps on the derivative, and both misses stand in tb/pending with this cause.

Electrical
^^^^^^^^^^

Every changed net was held to its driver's load at 80 ps at SS by the stage's table, and three runs needed a spare buffer or another module:

- The derivative's read decode in ``spare_3_0`` took 33 um from ``_48418_`` and ``_48419_``, and the sign-off's electrical check failed on 7 pins at up to 104.4 ps (``spare_3_0_nor0/A``). The decode moved to ``spare_3_1``, 10 um from its inputs, with a BUFx2 for the decoded read.
- On the L, write data bit 1's flop drove 38 um to the register port module at 88.8 ps. A BUFx4 of ``spare_2_1`` beside the flop drives the run.
- On the derivative, stage 10 inverted took two taps 14 to 17 um away at 82.2 ps. A BUFx2 of ``spare_0_2`` beside the stage flops drives both.

The worst new or tapped net is then 78.0 ps on the derivative (``_08051_``, the core reset copy to its buffer) and 69.2 ps on the L (``_08051_``), and the sign-off's electrical check passes on both.

Paths of the flag
-----------------

.. list-table:: The flag's paths, stage timing on the changed layouts (ps)
   :header-rows: 1

   * - Path
     - L setup at SS
     - L hold at FF
     - Derivative setup at SS
     - Derivative hold at FF
   * - Residual stage (``u_residual.residual*/D``)
     - +14.1
     - +44.8
     - +19.2
     - +40.4
   * - Detect to the clip register
     - +24.1
     - +48.9
     - +22.2
     - +38.7
   * - Clip register to the flag
     - +602.0
     - +59.0
     - +581.4
     - +56.2
   * - Clear, the write flops to the flag
     - +303.8
     - +111.4
     - +322.5
     - +94.5
   * - Read, the flag to ``u_regs.s_axil_rdata[1]``
     - +583.8
     - +19.9
     - +519.5
     - +56.9

The stage times the L on the router's own extraction, whose gap to the sign-off is given in run record Release 3.0, and the derivative on OpenRCX. On the sign-off's extraction the clip register has +30.4 ps on the L and +22.5 ps on the derivative, the flag's worst path +313.6 and +322.6 ps and read data bit 1's worst path +112.0 and +208.7 ps (``scripts/clip_taps.tcl`` with ``ENDS``).

Sign-off of the changes
-----------------------

Each change has its own configuration, ``signoff/solent_sic_clip_flag.toml`` and ``signoff/solent_sic_r_clip_flag.toml``, with its block's locked limits, the patched copy, the base's four goals, a [frozen] table from the routed release layout and two planted faults. The figures below are those of a whole sign-off of each change on the working build of commit ee7eeb7, whose layouts the release build repeats.

.. list-table:: Sign-off of the changes
   :header-rows: 1

   * - Figure
     - ``solent_sic_clip_flag``
     - ``solent_sic_r_clip_flag``
   * - Checks passed
     - all but frozen and goals
     - all but frozen and goals
   * - Frozen: ports, clock tree, placement, base layers, pins, pin order, outline, V4 to M9
     - 0 changes
     - 0 changes
   * - Frozen: M1
     - 51 nets with a VIA12 added or removed (tool, tb/pending)
     - 55 nets (tool, tb/pending)
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted, against the stage's count of changed nets
     - 51 of 51
     - 55 of 55
   * - Setup at SS (goal +21.2 ps)
     - +19.7 ps (missed)
     - +19.5 ps (missed)
   * - Hold at FF (goal +8.3 ps)
     - +8.7 ps
     - +8.7 ps
   * - Power at TT (goal 195.1 mW), cell area (goal 8,650 um2)
     - the base's
     - 194.3 mW, 8,422.0 um2
   * - Equivalence with the patched synthesis
     - 8,310 registers proved
     - 8,310 of 8,310 registers, 108 outputs, 2,586 macro inputs
   * - Coverage, mutants
     - as the derivative
     - 98.8% of lines, 97.9% of branches; 28 of 30 and 18 of 20, the survivors those of the base
   * - Planted faults
     - both caught
     - ``spare_connection_moved`` by equivalence (``u_regs.s_axil_rdata[1]``), ``clip_ignores_valid`` by the bench (``reset_both``)

The frozen check files a via under the routing layer that its DEF wire names, which for VIA12 is M1, so every V1 cut that the change adds on a cell pin, or removes from a spare input that leaves its tie, counts as an M1 change. ``make check-masks`` compares the GDS layer by layer with the released GDS and stands in for that item. M1 has 42 more shapes on the L and 44 more on the derivative, and no area of difference on either, since every new VIA12 enclosure lies within its pin.

.. list-table:: Masks that the changes cut again (``make check-masks``)
   :header-rows: 1

   * - Block
     - Layers that differ
     - Count
   * - ``solent_sic``
     - M2, M3, M4, V1, V2, V3
     - 6
   * - ``solent_sic_r``
     - M2, M3, M4, V1, V2, V3
     - 6

Release 1.2 cut twelve.

Hand mutations
^^^^^^^^^^^^^^

Six mutations of the new logic were made by hand in copies of the patched RTL, and each failed ``saturation``, the first run tried: a clip register that takes only the first result cycle, only the second, or only the I part; a clear of bit 1 on data bit 0; a clear that wins over a clip; and read data bit 0 taking the clip flag as well.

Own checks
----------

``make clip-flag-checks`` runs the own checks that read a layout on each changed layout. On the derivative's change, on the working build: the scan shift simulation shifted all 31 chains over 8,308 flops, the 100 spare flops among them, with no wrong or unknown bit; no control output unknown after reset; clock-pin transition 46.1 ps at SS; 98.8% of the trunk on M6 and M7; SLVT 6.5% of instances; the grade as set; the latency table; 371 ports at their places and on their tracks; leakage 58.0 uW at TT; 6 masks. The pin track check found no released pin off its track on either base.

Not checked or left open
------------------------

- The setup goal of both changes (above, tb/pending).
- The frozen check's M1 item (tool, tb/pending), with the mask comparison standing in.
- The hand-off views were not rebuilt for the changes. No changed net lies on a path from or to a port, and no pin or cell moved, so the views of the bases describe the changes' ports.
- The mutant draw of the sign-off took no mutant in the new logic, so the hand mutations above stand for it.
