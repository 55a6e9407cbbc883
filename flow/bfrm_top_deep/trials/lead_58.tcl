# The level's branches 58 ps ahead of the mean on the global routes
set sram_clock_offset       58.0
