# buffers of the port's reset to the handshake gates: name, cell, place in um, gates driven
set reset_buffers {
  port_reset_trunk BUFx5_ASAP7_75t_R {99.18 1.89} {txref rxin rxout}
  port_reset_txref_buffer BUFx6f_ASAP7_75t_R {81.687 33.157} {txref rxin rxout}
  port_reset_rxin_buffer BUFx6f_ASAP7_75t_R {57.765 57.51} {rxin rxout}
}
