s/^    iso_open_ready <= {4{iso_open_fire_next}};$/    iso_open_ready <= {iso_open_fire, {3{iso_open_fire_next}}};/
