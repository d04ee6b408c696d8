s/assign access_address = accept_write ? axi_awaddr\[15:2\] : axi_araddr\[15:2\];/assign access_address = axi_awaddr[15:2];/
