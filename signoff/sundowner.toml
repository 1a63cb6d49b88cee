# ------------------------------------------------------------------
# sundowner.toml   sign-off configuration of the Sundowner-CORR chip
# ------------------------------------------------------------------

include = "signoff/sundowner.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/sundowner/synth/synth.v"
odb   = "build/sundowner/final/final.odb"
gds   = "build/sundowner/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The release leaves the kit's extra rules out above 10,000 cells, and
# on this die they take over an hour.
[decks]
extra_rules = false

# ------------------------------------------------------------------
# Pad cells of each corner
# ------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------
# Ports and pins
# ------------------------------------------------------------------

# Scan pins carry no data in functional mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.macro_pin]]
name   = ["u_pad_host_rx_ready/pad", "u_pad_host_tx_clk/pad", "u_pad_host_tx_valid/pad", "u_pad_host_tx_data_*/pad", "u_pad_scan_out_*/pad"]
reason = "the 10 pF board load lies above the pad Liberty limit of 2.6 pF but inside its tables, which reach 30 pF; the SDC holds these pins to 12 pF"

[[timing.macro_pin]]
name   = ["u_core/u_code_fetch/bank*/u_sram/u_macro/A_DOUT*"]
reason = "the SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for the 0.064 pF at which its tables end; the SDC holds these pins to 0.064 pF"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "smp_rst_n", "host_rst_n"]
modes  = ["func"]
reason = "core_rst_n is asserted at once and released through a two-flop synchronizer in every domain; smp_rst_n and host_rst_n likewise in their own domain, and the core takes each through a two-flop synchronizer on assertion and release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_port.u_fifo.write_gray", "u_core.u_sample_port.u_fifo.write_binary[3]",
          "u_core.u_sample_port.u_fifo.read_gray", "u_core.u_sample_port.u_fifo.read_binary[3]",
          "u_core.u_host_port.u_rx_fifo.write_gray", "u_core.u_host_port.u_rx_fifo.write_binary[5]",
          "u_core.u_host_port.u_rx_fifo.read_gray", "u_core.u_host_port.u_rx_fifo.read_binary[5]",
          "u_core.u_host_port.u_tx_fifo.write_gray", "u_core.u_host_port.u_tx_fifo.write_binary[3]",
          "u_core.u_host_port.u_tx_fifo.read_gray", "u_core.u_host_port.u_tx_fifo.read_binary[3]"]
reason = "Gray-coded FIFO pointers, one bit into each first stage; synthesis merges the top Gray bit with the top bit of the binary count"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_port.core_ready", "u_core.u_host_port.core_ready", "u_core.u_host_port.tx_open"]
reason = "level flags that tell each side of a link that the other side is out of reset"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_sample_port.u_fifo.memory", "u_core.u_host_port.u_rx_fifo.memory", "u_core.u_host_port.u_tx_fifo.memory"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

# ------------------------------------------------------------------
# Inserted test logic
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, their chains and the test enables of the clock gates that synthesis inserts are added in the layout"

# ------------------------------------------------------------------
# Listed structures
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["u_scan_lockup_*"]
reason = "lockup latches between scan chain segments of different clock branches, open while the launching clock is low"
