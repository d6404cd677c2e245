# buffers of the port's reset to the handshake gates: name, cell, place in um, gates driven
set reset_buffers {
  port_reset_trunk BUFx6f_ASAP7_75t_R {61.074 10.8} {txref rxin rxout}
  port_reset_txref_buffer BUFx2_ASAP7_75t_R {65.124 50.76} {txref}
  port_reset_rxin_buffer BUFx2_ASAP7_75t_R {38.556 34.83} {rxin rxout}
}
