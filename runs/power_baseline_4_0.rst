Power baseline of release 4.0
=============================

Release 4.1 cuts the power of ``solent_sic_fast`` at TT on the workload from 215.98 mW to at most 155.0 mW. This record takes the release build of release 4.0 (commit 6090f8f) apart, so that each RTL change of release 4.1 answers a figure. The power figures are those of that build's sign-off run of ``solent_sic_fast`` (its folder ``build/signoff/solent_sic_fast``, run ``test=workload`` at 0.814 ns, 216,634 core cycles or 176,340 ns, mode func, corner TT). The duty figures come from simulations of the RTL on the same workload, run for this record.

The macro figures rest on the kit memories' Liberty, which puts a macro's internal energy on its clock pins: 1.345 pJ on each rising and each falling edge of every clock pin, and almost nothing on the enables. A real memory spends less on a clock edge with its enable low, so the chip team re-estimates the macro figures with its own memories' views. The sign-off marks them as estimates for the same reason.

Commands
--------

REL40 stands for the build folder of the release build of release 4.0.

.. code-block:: sh

   make BLOCK=solent_sic_fast fast-source
   make BLOCK=solent_sic_fast power-duty
   make BLOCK=solent_sic_fast power-groups POWER_SIGNOFF=REL40/signoff/solent_sic_fast POWER_RUN=4_0 POWER_OTHER=4_1
   make BLOCK=solent_sic_fast check-idle-clocks check-idle-clocks-bad idle-clocks-4-0

``power-duty`` runs the locked bench's ``+test=workload`` unchanged inside ``scripts/power_duty_tb.sv``, whose counters are bound into ``solent_sic``. Release 4.0's RTL is the level's patched copy simulated without the design's defines, and release 4.1's the same copy with ``SIC_LOW_POWER``. The copy without the define preprocesses to the same text as the patched copy of commit 6090f8f (comments aside), and that copy's files have the sums that the 4.0 sign-off lists as its inputs. Both runs end with ``BENCH PASS``.

``power-groups`` runs ``scripts/power_groups.py`` on the sign-off folder. It reads ``report.json``, ``power/instances.tsv``, ``power/macro*.lib``, ``layout/final.v`` and ``activity/activity.tcl``, and the kit's TT Liberty through the project's list. Instances are given to units by their hierarchical names. The 44,622 cells that synthesis and the repairs left without one (``_N_``, ``load_slew``, ``hold``, ``input``, ``output``) go to the innermost unit that holds every named cell their loads and drivers reach, else to the unit of their loads, else to that of their drivers. The 283 cells that join several units on both sides (0.025 mW) stand under other. Each cell is also classed as macro, clock (gates, and every buffer from a clock pin back to a port or gate), register or logic. These classes sum to the sign-off's own groups within 0.01 mW. Before a macro's power is split over its clock pins, every pin's counted edges are held to the sign-off's activity for that pin (within 0.5%). The 4.0 counts gave 216,418 rising edges on each register file pin, against 216,413 from the sign-off's ``2.45449e+09`` toggles a second.

Groups
------

From the 4.0 sign-off's ``report.json``, which says ``216 mW on the run test=workload, mode func, corner TT`` and notes that the power of the three macros ``is only what Liberty and power.macro_mw state``.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - Total (``power_mw``)
     - 215.98
   * - Internal
     - 165.27
   * - Switching
     - 16.05
   * - Leakage
     - 2.87
   * - Macro power that the limits assume (total less internal, switching and leakage)
     - 31.79
   * - Clock (``clock_power_mw``)
     - 11.25
   * - Sequential (``sequential_power_mw``)
     - 17.83
   * - Combinational (``combinational_power_mw``)
     - 13.14
   * - Macro (``macro_power_mw``), the assumed power included
     - 173.76

Units
-----

``power/instances.tsv`` of the 4.0 sign-off, summed by unit and class, in mW. The ten lanes lie between 2.49 and 2.65 mW each. The bank rows hold each bank's wrapper registers and the clock cells at its macro pins beside the macro, and the lanes hold their leaf clock gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Macro
     - Clock
     - Register
     - Logic
     - Total
   * - Lanes 0 to 9
     - 36,779
     - 0
     - 4.927
     - 10.179
     - 10.508
     - 25.617
   * - History banks
     - 5,209
     - 67.583
     - 0.656
     - 2.123
     - 0.145
     - 70.507
   * - Tap banks
     - 4,076
     - 67.516
     - 0.617
     - 2.236
     - 0.950
     - 71.320
   * - Alignment unit
     - 1,329
     - 0
     - 0
     - 0.335
     - 0.034
     - 0.369
   * - Alignment memories
     - 456
     - 6.871
     - 0.069
     - 0.209
     - 0.013
     - 7.162
   * - Tree
     - 2,370
     - 0
     - 0
     - 1.318
     - 0.939
     - 2.257
   * - Residual
     - 243
     - 0
     - 0
     - 0.181
     - 0.046
     - 0.226
   * - Sequencer
     - 453
     - 0
     - 0
     - 0.128
     - 0.096
     - 0.224
   * - Receive buffer
     - 932
     - 0
     - 0
     - 0.472
     - 0.010
     - 0.483
   * - Output buffer
     - 538
     - 0
     - 0
     - 0.260
     - 0.124
     - 0.384
   * - Register unit
     - 783
     - 0
     - 0.001
     - 0.093
     - 0
     - 0.094
   * - Adaptation
     - 104
     - 0
     - 0
     - 0.025
     - 0.016
     - 0.041
   * - Readback
     - 889
     - 0
     - 0
     - 0.097
     - 0.191
     - 0.288
   * - Clock tree
     - 307
     - 0
     - 4.983
     - 0
     - 0
     - 4.983
   * - Spares
     - 865
     - 0
     - 0
     - 0.145
     - 0.001
     - 0.147
   * - Fill and taps
     - 70,337
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Other (reset registers, scan port buffers, shared cells)
     - 1,177
     - 0
     - 0
     - 0.027
     - 0.066
     - 0.093
   * - All
     - 126,847
     - 141.969
     - 11.254
     - 17.829
     - 13.139
     - 184.192

Macro kinds
-----------

The same table by macro, in mW. The limits' assumed power (1.334, 1.667 and 0.889 mW a macro) is added by the sign-off and appears in no instance.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Internal
     - Switching
     - Leakage
     - Total
     - Assumed
   * - fakeregfile_32x46 (tap bank)
     - 10
     - 66.070
     - 0.157
     - 1.289
     - 67.516
     - 13.34
   * - fakeregfile_64x64 (history bank)
     - 10
     - 66.043
     - 0.250
     - 1.289
     - 67.583
     - 16.67
   * - fakeram7_256x32 (alignment memory)
     - 2
     - 6.613
     - 0.000
     - 0.258
     - 6.871
     - 1.78

Macro clock pins
----------------

Each pin's power is its Liberty energy times its edges over the run's time. Duty is rising edges per core cycle, over the whole workload run, reset included. The 4.0 columns split the 4.0 sign-off's macro power. The 4.1 columns are an estimate for the 4.1 RTL with the same energies, since no 4.1 layout has been signed off. The internal power left on the macros' other pins is 0.063 mW in all.

.. list-table::
   :header-rows: 1

   * - Pin
     - Pins
     - Duty 4.0
     - mW 4.0
     - Duty 4.1
     - mW 4.1
   * - Tap bank read clock (fakeregfile_32x46 ``rclk``)
     - 10
     - 0.9990
     - 33.014
     - 0.8869
     - 29.310
   * - Tap bank write clock (``wclk``)
     - 10
     - 0.9990
     - 33.014
     - 0.2229
     - 7.366
   * - History bank read clock (fakeregfile_64x64 ``rclk``)
     - 10
     - 0.9990
     - 33.014
     - 0.8869
     - 29.310
   * - History bank write clock (``wclk``)
     - 10
     - 0.9990
     - 33.014
     - 0.0290
     - 0.957
   * - Alignment memory clock (fakeram7_256x32 ``clk``)
     - 2
     - 1.0000
     - 6.609
     - 0.0567
     - 0.374
   * - All
     - 42
     -
     - 138.664
     -
     - 67.317

The 4.1 counts exceed the cycles in which the port's enable is set by 3 to 8 edges a pin, which the gates pass in the first cycles while their enables are still unknown.

Register groups
---------------

Loads per cycle of each group's own clock (core cycles, or register cycles for the register unit), as the RTL loads the registers, and the cycles that bring a value that is used later (a handshake, a word for the output buffer, or a cycle that feeds the residual). Lane groups count the cycles in which the lane gate is open and the enable is set, summed over the ten lanes. The two releases differ only in the tree.

.. list-table::
   :header-rows: 1

   * - Group
     - Loads 4.0
     - Loads 4.1
     - Value used
   * - Lane gate enable
     - 0.9990
     - 0.9990
     -
   * - History bank read enable, read address
     - 0.8869
     - 0.8869
     -
   * - History bank write enable, write address and data
     - 0.0289
     - 0.0289
     -
   * - Tap bank read enable, read address
     - 0.8869
     - 0.8869
     -
   * - Tap bank write enable, write address and data
     - 0.2229
     - 0.2229
     -
   * - Alignment chip enable, address
     - 0.0566
     - 0.0566
     -
   * - Alignment write, write data
     - 0.0289
     - 0.0289
     -
   * - Alignment port word
     - 1.0000
     - 1.0000
     - 0.0277
   * - Receive port word
     - 1.0000
     - 1.0000
     - 0.0277
   * - Receive entries
     - 0.0277
     - 0.0277
     -
   * - Output port word
     - 0.9723
     - 0.9723
     - 0.0277
   * - Output spare word
     - 0
     - 0
     -
   * - Register write address, write data and strobe (register clock)
     - 1.0000
     - 1.0000
     - 5 of 108,317 cycles
   * - Register read address and snapshot (register clock)
     - 1.0000
     - 1.0000
     - 4 of 108,317 cycles
   * - Register bank (register clock, gated)
     - 9 of 108,317 cycles
     - 9 of 108,317 cycles
     - 5
   * - Adaptation error store
     - 0.0554
     - 0.0554
     -
   * - Adaptation frame error signs
     - 0.0277
     - 0.0277
     -
   * - Readback lane select and word
     - 0
     - 0
     -
   * - Tree carry-save level
     - 1.0000
     - 0.0554
     - 0.0554
   * - Tree sum
     - 1.0000
     - 0.0554
     - 0.0554
   * - Residual
     - 1.0000
     - 1.0000
     - 0.0554

What the figures show
---------------------

The macro clock pins take 138.66 mW of release 4.0's 215.98 mW. Every register file pin hangs on the lane gate, which is open on 99.90% of the workload's cycles, while the read ports are used on 88.7% of cycles, the tap bank's write port on 22.3% and the history bank's on 2.9%. The alignment memories are clocked on every cycle and used on 5.7%. A gate on each macro port, enabled with its registered enable, cuts the clock pins to an estimated 67.32 mW with these energies, a saving of 71.35 mW (tap banks 29.35, history banks 35.76, alignment memories 6.24). That is the reason for the port gates of release 4.1. The 4.1 RTL's read and write clocks run exactly on the cycles with the port's enable set, but for the unknown start above.

The standard cells take 42.22 mW, of which 17.83 mW is in registers and 11.25 mW in the clock network. Groups whose enable is seldom set (the receive entries at 2.8%, the adaptation stores at 2.8 and 5.5%, the wrappers' write address and data at 2.9 and 22.3%, the alignment wrappers' registers at 5.7%) are hold-multiplexer flops clocked with their unit's clock on every cycle. These are the groups that gates inferred on their existing enables serve. The port words of the alignment and receive units have no enable and load on every cycle, and the output port word and the register unit's address, data and snapshot registers have enables that are set on 97% to 100% of cycles, while the values that they capture are used only after a handshake. A gate inferred on those enables as written would stay open, so those groups gain only where the RTL's enable follows the handshake.

The tree loads on every cycle (2.26 mW, 1.32 mW of it in registers), and its values are used on 2 of 36 cycles at each level. The 4.1 RTL's ``tree_load`` loads each level on exactly those cycles (12,008 of 216,634). That is the reason for the tree's enable. The residual loads on every cycle for the same 5.5% of use and stays ungated under the rule for the residual stage.

The plan reckoned about 142 mW on the macro clock pins, 31.8 mW of assumed macro power and about 42 mW in the standard cells, before any measurement. The clock pins take 138.66 mW, and the macro instances 141.97 mW with their 2.84 mW of leakage. The assumed power is 31.79 mW and the standard cells take 42.22 mW. The estimated saving of 71.35 mW matches the reckoned 71 mW, which leaves about 144.6 mW for release 4.1 before any standard-cell gating, the gates' own power not counted.

Idle state after a core reset
-----------------------------

``scripts/idle_clocks_tb.sv`` resets both domains at their minimum lengths from an unknown start, waits with no traffic, and counts the edges at every macro clock pin over 500 cycles from the fifth core edge after the reset port rises. The last sweep write reaches the alignment memories at the third.

.. list-table::
   :header-rows: 1

   * - RTL
     - Pins with edges in the wait
     - Result
   * - Release 4.1 (``check-idle-clocks``)
     - none of 42
     - ``IDLE PASS: no edge at any of the 42 macro clock pins in 500 idle cycles``
   * - Release 4.1 with the port gates' lane term removed (``check-idle-clocks-bad``, ``tests/cases/idle_clocks_no_lane_term.patch``)
     - the 20 write clocks, 500 rising edges each
     - ``IDLE FAIL: 20 of 42 macro clock pins saw edges in 500 idle cycles``
   * - Release 4.0 (``idle-clocks-4-0``)
     - the 2 alignment memory clocks, 500 rising edges each, and no register file pin
     - ``IDLE FAIL: 2 of 42 macro clock pins saw edges in 500 idle cycles``

At the kit's energies the bad case's 20 write clocks take about 66 mW while the block waits, and release 4.0's alignment memories about 6.6 mW.

Planted faults of the port gates
--------------------------------

Two faults of release 4.1 stand in ``signoff/solent_sic_fast.toml`` with ``fails = "bench"``. Each was applied to a scratch copy of the patched sources and the bench run there in the project's simulator, where every one of the twelve runs failed. The sign-off's fault check (``signoff run signoff/solent_sic_fast.toml --only faults --out OUT``, on a build with no layout) caught both in ``test=workload``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Patch
     - Caught by the sign-off's fault check
   * - Tap bank write gate enabled one cycle late
     - ``tests/faults/tap_write_gate_late_solent_sic_fast.patch``
     - ``BENCH FAIL cycle 1185: output word 23 (epoch 0): expected 0bcae841163ff317 (b0 -3305,5695 b1 -6079,3018), seen 0bcae841163ff2b7 (b0 -3401,5695 b1 -6079,3018)``
   * - Alignment memory gate enabled on writes alone
     - ``tests/faults/align_gate_writes_only_solent_sic_fast.patch``
     - ``BENCH FAIL cycle 1185: output word 23 (epoch 0): expected 0bcae841163ff317 (b0 -3305,5695 b1 -6079,3018), seen 0c2ae8a1163ff2b7 (b0 -3401,5695 b1 -5983,3114)``

That run ended ``ERROR faults 5 of 6 items passed``. The three older bench faults were caught as well, and ``grade_no_aging`` could not run, because its command reads the level's placed netlist, which that build does not have.

Not run or not checked
----------------------

No layout or sign-off of release 4.1 exists yet, so every 4.1 power figure here is an estimate of the macro clock pins alone from RTL edge counts and Liberty energies. The power of the port gates and of any standard-cell gating is not estimated. The register unit's duty is that of the workload, which makes 5 writes and 4 reads. The monitor and the idle check ran in the project's four-state simulator only, not in Verilator, which the sign-off uses for the bench.
