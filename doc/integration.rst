Integration notes
=================

Solent-SIC serves one antenna pair, and the chip carries two instances. Each instance is a hard block with its own layout, and the chip connects it as described here. Ports and registers are given in Solent-SIC interface.

Clocks
------

``s_axil_aclk`` must be ``clk`` divided by two, with its rising edges aligned with those of ``clk`` at the block's pins. The block times paths between the two clocks as synchronous and has no synchronizer between them, so a register clock from another source, or with another phase, is not allowed. The two trees inside the block are built to one insertion delay. In scan shift the test clock controller drives both clock pins with the 100 MHz shift clock, in phase, with its divider bypassed.

Resets
------

Both resets are synchronous to their own clocks and active low, so the reset controller must release them on a clock edge of their own domain. The core reset must last at least 264 core cycles, and the register reset at least 4 register cycles. The core reset clears the memories by a sweep while it is held, so a shorter one leaves stale samples and taps.

Stream pairing
--------------

The block pairs transmit sample n with receive sample n by counting words on each port. After a core reset both sources must restart at a common sample index and discard every word that was in flight, including words that the block had already accepted. A source that is reset separately from the other breaks the pairing until the next core reset.

Configuration
-------------

STEP and FREEZE are taken by each frame at its start, and DELAY by each transmit sample at its alignment read. A coherent change of several registers is made with FREEZE set, or with the streams stopped. Taps are read back one component per access, so a coherent complex tap is read with FREEZE set.

Timing at the boundary
----------------------

The input and output budgets count from the mean clock arrival at the block's registers: 35% of the core period for the transmit reference, 40% for the receive ports, ``rst_n`` and ``scan_en``, and 55% of the register period for the AXI4-Lite port. Every output comes straight from a flop, and every input except the ready inputs of the output handshakes goes straight into one. The ready inputs pass through a small amount of logic before a flop, within the same budget. Ports are timed with a BUFx2_ASAP7_75t_R driver and a 5 fF load.

Placement
---------

The block is an L with its northeast quarter cut away for the transmit front end. The transmit reference pins lie on the two inner edges of the notch, the receive ports on the west edge and the register port, clocks and resets on the south edge. The pin order of the notch edges is given by the floorplan scripts and handed over with the views.
