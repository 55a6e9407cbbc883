# Taps on the launching registers' clock path as the level sets them, but
# release 1.5's LVT delay cells, branch buffer and trims, with no tap trim
unset sram_tap_trim_cells
set sram_clock_buffer       BUFx12f_ASAP7_75t_L
set sram_delay_cells        {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set sram_trim_cells         {BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                             BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
