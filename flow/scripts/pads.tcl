# ------------------------------------------------------------------
# pads.tcl   pad ring of the sundowner chip
# ------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO rows
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

make_fake_io_site -name IOLibSite  -width 1                 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)

make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site   IOLibSite \
  -corner_site     IOLibCSite \
  -offset          $io_offset

# West, bottom to top
# Sample pads sit beside the sample port at the west end of the engine
# band, with smp_clk between the I and Q pairs.
place_pads -row IO_WEST \
  u_pad_iovss_west_0 \
  u_pad_vdd_west_0 \
  u_pad_smp_rst_n \
  u_pad_smp_i_1 \
  u_pad_smp_i_0 \
  u_pad_smp_clk \
  u_pad_smp_q_1 \
  u_pad_smp_q_0 \
  u_pad_vss_west_0 \
  u_pad_iovdd_west_0 \
  u_pad_iovss_west_1 \
  u_pad_iovdd_west_1 \
  u_pad_iovss_west_2 \
  u_pad_vdd_west_1 \
  u_pad_iovdd_west_2 \
  u_pad_iovss_west_3

# East, bottom to top
# Host pads sit below the east SRAM stack, beside the host port, with
# an IO supply pair inside the group of 30 mA outputs.
place_pads -row IO_EAST \
  u_pad_host_rst_n \
  u_pad_host_rx_valid \
  u_pad_host_rx_data_1 \
  u_pad_host_rx_data_0 \
  u_pad_host_clk \
  u_pad_host_rx_ready \
  u_pad_iovdd_east_0 \
  u_pad_host_tx_clk \
  u_pad_host_tx_valid \
  u_pad_host_tx_data_3 \
  u_pad_host_tx_data_2 \
  u_pad_host_tx_data_1 \
  u_pad_host_tx_data_0 \
  u_pad_iovss_east_0 \
  u_pad_vss_east_0 \
  u_pad_vdd_east_0

# South, left to right
# core_clk sits at the centre beside the clock-control cluster, between
# quiet core supply pads.
place_pads -row IO_SOUTH \
  u_pad_iovdd_south_0 \
  u_pad_scan_in_0 \
  u_pad_scan_in_1 \
  u_pad_scan_in_2 \
  u_pad_vss_south_0 \
  u_pad_core_rst_n \
  u_pad_vdd_south_0 \
  u_pad_core_clk \
  u_pad_vss_south_1 \
  u_pad_test_mode \
  u_pad_scan_en \
  u_pad_vdd_south_1 \
  u_pad_scan_out_0 \
  u_pad_scan_out_1 \
  u_pad_scan_out_2 \
  u_pad_iovss_south_0

# North, left to right
place_pads -row IO_NORTH \
  u_pad_iovss_north_0 \
  u_pad_iovdd_north_0 \
  u_pad_iovss_north_1 \
  u_pad_vss_north_0 \
  u_pad_iovdd_north_1 \
  u_pad_iovss_north_2 \
  u_pad_iovdd_north_2 \
  u_pad_vdd_north_0 \
  u_pad_iovss_north_3 \
  u_pad_iovdd_north_3 \
  u_pad_iovss_north_4 \
  u_pad_iovdd_north_4 \
  u_pad_vss_north_1 \
  u_pad_iovss_north_5 \
  u_pad_iovdd_north_5 \
  u_pad_iovss_north_6

# Corners and fill
place_corners sg13g2_Corner

set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}

connect_by_abutment

# Bond pads
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows
