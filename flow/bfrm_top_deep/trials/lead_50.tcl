# The level's branches 50 ps ahead of the mean on the global routes
set sram_clock_offset       50.0
