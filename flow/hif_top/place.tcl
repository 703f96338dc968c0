set place_density 0.70
set port_buffer_cell BUFx4_ASAP7_75t_R
# Later hold repairs took the port buffer of hresetn in runs top-5 to top-9.
set keep_port_buffers hresetn
