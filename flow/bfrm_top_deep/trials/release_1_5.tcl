# Release 1.5's SRAM branches: taps high on the path to the nearest leaf,
# tap buffer BUFx4f, LVT delay cells and branch buffer, 50 ps on the
# global routes
unset sram_tap_launching sram_tap_delay_per_um sram_tap_trim_cells sram_repeater sram_repeater_span
set sram_clock_offset       50.0
set sram_tap_buffer         BUFx4f_ASAP7_75t_L
set sram_clock_buffer       BUFx12f_ASAP7_75t_L
set sram_delay_cells        {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set sram_trim_cells         {BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                             BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_delay_buffers_max  3
