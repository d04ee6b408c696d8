s/assign access_address = accept_write ? axi_awaddr : axi_araddr;/assign access_address = axi_awaddr;/
