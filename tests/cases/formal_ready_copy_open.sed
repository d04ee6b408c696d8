s/^      iso_open_ready <= '0;$/      iso_open_ready[2:0] <= '0;/
