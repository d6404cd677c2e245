# buffers of the port's reset to the handshake gates: name, cell, place in um, gates driven
set reset_buffers {
  port_reset_trunk BUFx12f_ASAP7_75t_R {79.467 1.08} {txref rxin rxout}
  port_reset_rxin_buffer BUFx5_ASAP7_75t_R {51.123 38.34} {rxin rxout}
}
