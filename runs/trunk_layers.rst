Trunk layers
============

The first routed layouts put only half of the clock trunk length on M6 and M7. A trunk is every clock net that reaches no register or macro clock pin, here the nets from the clock ports through the tree buffers down to the inputs of the leaf clock gates and of the macro clock branches. The routing step counts each such net's routed length by layer from the clock ports::

    trunk nets 151, leaf nets 792
    M3       541.4 um
    M4      1035.6 um
    M5       805.0 um
    M6      1255.2 um
    M7      1288.4 um
    on M6 and M7: 2543.6 of 4980.2 um, 51.1 %

The grade set-up gives the clock nets the range M6 to M7 (``set_routing_layers -clock``), but the global router applies it only to clock nets that reach no clock pin of a register or macro. A clock gate's CLK pin counts as such a pin, so the nets from the leaf buffers into the 800 to 1,300 leaf gates were routed as leaf nets on M2 to M5.

The routing step now names every trunk net and gives it the trunk layers before global routing, through a hook of the router (``tools/trunk_routing.tcl``, sourced as ``PRE_GLOBAL_ROUTE_TCL``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock range alone
     - Trunk nets named
   * - Trunk length on M6 and M7
     - 2,544 of 4,980 um (51.1 %)
     - 4,968 of 5,056 um (98.3 %)
   * - Setup WNS at SS, global route
     - +22.2 ps
     - +12.1 ps
   * - Hold at SS and FF, global route
     - +9.5 ps
     - +9.8 ps
   * - Detailed route markers
     - 132
     - 132

The 132 markers of the detailed router are the end-of-line spacing and short that it counts between each transmit reference pin and the notch, which it takes for an obstruction. The sign-off routing check and the kit's deck find none there.

On the second whole sign-off layout the project's trunk check (``make check-clock-trunk``) reads 98.9 % of 7,193 um on M6 and M7, with 207 trunk nets and 1,478 leaf nets.
