# pcie_port sign-off: what follows the implementation
include = "signoff/pcie_port.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pcie_port/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pcie_port/base/6_final.odb"
gds = "build/flow/results/asap7/pcie_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's views, with the project's own simulation models written from the LEF pins
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Register map (interface specification, section Registers): no register has a writable field above
# bit 27, and every register reads bits 29 and 31 as 0 (ID is 0x5043_0501; the rest are reserved there)
[[allow]]
what = "constant_output"
names = ["apb_prdata[29]", "apb_prdata[31]"]
reason = "bits 29 and 31 read 0 in every register of the map, ID included"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register of the map has a writable field above bit 27, so writes there are ignored"

# Crossings (specification, Clocking and crossings). All functional clocks are asynchronous to one another.
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.fifo.write_gray", "g_lane[*].u_lane_rx.fifo.read_gray", "u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray"]
reason = "FIFO pointers in Gray code into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.aligner.locked"]
reason = "each lane's block lock, a level, into a two-flop synchronizer on core_clk (ltssm_lane_locked)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge"]
reason = "four-phase APB request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.fifo.row[*].data", "g_lane[*].u_lane_rx.fifo.row[*].kind"]
to = ["g_lane[*].u_lane_rx.fifo.read_data", "g_lane[*].u_lane_rx.fifo.read_kind"]
reason = "lane elastic FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_row[*].row_data"]
to = ["u_tx_fifo.pipe_tx_data"]
reason = "transmit FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_addr", "u_apb_regs.hold_wdata", "u_apb_regs.hold_write"]
reason = "APB address and write data, held while the request is high and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_rdata", "u_apb_regs.core_error"]
to = ["u_apb_regs.read_data", "u_apb_regs.apb_pslverr"]
reason = "core read data and error, held while the acknowledge is high and taken on the APB side on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.reset_hold"]
to = ["u_apb_regs.u_reset_sync.meta"]
reason = "core reset indication: the OR of a six-bit core_clk count that only loads all ones or counts down, so it rises monotonically and falls from one bit; it enters a two-flop synchronizer on apb_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n", "apb_rst_n"]
reason = "each asynchronous reset reaches flops only through a reset synchronizer per domain (specification, Resets)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL has the ports only"

# link-control pins are core_clk synchronous and meet the LTSSM controller's registers one hop away,
# so they get the fabric's budget
[[timing.port]]
name = "ltssm_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# scan ports in functional mode: scan_en is held low, so they carry no function there; each side has half
# of its chain's domain period (constraints/func.sdc), at least 0.47 ns on core_clk
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Supply feed points under four rows of seven micro-bumps at 43.2 um, rows alternating VDD and VSS
# (doc/specification.rst, Power feed points). Written by scripts/feed_points.py (make feed-points)
# from the grid database 2_6_grid.odb.
[power]
sources.VDD = [
  ["M9", 31.160, 6.825],
  ["M9", 31.160, 10.825],
  ["M9", 31.160, 14.825],
  ["M9", 31.160, 18.825],
  ["M9", 74.360, 6.825],
  ["M9", 74.360, 10.825],
  ["M9", 74.360, 14.825],
  ["M9", 74.360, 18.825],
  ["M9", 117.560, 6.825],
  ["M9", 117.560, 10.825],
  ["M9", 117.560, 14.825],
  ["M9", 117.560, 18.825],
  ["M9", 160.760, 6.825],
  ["M9", 160.760, 10.825],
  ["M9", 160.760, 14.825],
  ["M9", 160.760, 18.825],
  ["M9", 203.960, 6.825],
  ["M9", 203.960, 10.825],
  ["M9", 203.960, 14.825],
  ["M9", 203.960, 18.825],
  ["M9", 247.160, 6.825],
  ["M9", 247.160, 10.825],
  ["M9", 247.160, 14.825],
  ["M9", 247.160, 18.825],
  ["M9", 290.360, 6.825],
  ["M9", 290.360, 10.825],
  ["M9", 290.360, 14.825],
  ["M9", 290.360, 18.825],
  ["M9", 31.160, 93.225],
  ["M9", 31.160, 97.225],
  ["M9", 31.160, 101.225],
  ["M9", 31.160, 105.225],
  ["M9", 74.360, 93.225],
  ["M9", 74.360, 97.225],
  ["M9", 74.360, 101.225],
  ["M9", 74.360, 105.225],
  ["M9", 117.560, 93.225],
  ["M9", 117.560, 97.225],
  ["M9", 117.560, 101.225],
  ["M9", 117.560, 105.225],
  ["M9", 160.760, 93.225],
  ["M9", 160.760, 97.225],
  ["M9", 160.760, 101.225],
  ["M9", 160.760, 105.225],
  ["M9", 203.960, 93.225],
  ["M9", 203.960, 97.225],
  ["M9", 203.960, 101.225],
  ["M9", 203.960, 105.225],
  ["M9", 247.160, 93.225],
  ["M9", 247.160, 97.225],
  ["M9", 247.160, 101.225],
  ["M9", 247.160, 105.225],
  ["M9", 290.360, 93.225],
  ["M9", 290.360, 97.225],
  ["M9", 290.360, 101.225],
  ["M9", 290.360, 105.225]
]
sources.VSS = [
  ["M9", 28.760, 50.025],
  ["M9", 28.760, 54.025],
  ["M9", 28.760, 58.025],
  ["M9", 28.760, 62.025],
  ["M9", 71.960, 50.025],
  ["M9", 71.960, 54.025],
  ["M9", 71.960, 58.025],
  ["M9", 71.960, 62.025],
  ["M9", 115.160, 50.025],
  ["M9", 115.160, 54.025],
  ["M9", 115.160, 58.025],
  ["M9", 115.160, 62.025],
  ["M9", 158.360, 50.025],
  ["M9", 158.360, 54.025],
  ["M9", 158.360, 58.025],
  ["M9", 158.360, 62.025],
  ["M9", 201.560, 50.025],
  ["M9", 201.560, 54.025],
  ["M9", 201.560, 58.025],
  ["M9", 201.560, 62.025],
  ["M9", 244.760, 50.025],
  ["M9", 244.760, 54.025],
  ["M9", 244.760, 58.025],
  ["M9", 244.760, 62.025],
  ["M9", 287.960, 50.025],
  ["M9", 287.960, 54.025],
  ["M9", 287.960, 58.025],
  ["M9", 287.960, 62.025],
  ["M9", 28.760, 136.425],
  ["M9", 28.760, 140.425],
  ["M9", 28.760, 144.425],
  ["M9", 28.760, 148.425],
  ["M9", 71.960, 136.425],
  ["M9", 71.960, 140.425],
  ["M9", 71.960, 144.425],
  ["M9", 71.960, 148.425],
  ["M9", 115.160, 136.425],
  ["M9", 115.160, 140.425],
  ["M9", 115.160, 144.425],
  ["M9", 115.160, 148.425],
  ["M9", 158.360, 136.425],
  ["M9", 158.360, 140.425],
  ["M9", 158.360, 144.425],
  ["M9", 158.360, 148.425],
  ["M9", 201.560, 136.425],
  ["M9", 201.560, 140.425],
  ["M9", 201.560, 144.425],
  ["M9", 201.560, 148.425],
  ["M9", 244.760, 136.425],
  ["M9", 244.760, 140.425],
  ["M9", 244.760, 144.425],
  ["M9", 244.760, 148.425],
  ["M9", 287.960, 136.425],
  ["M9", 287.960, 140.425],
  ["M9", 287.960, 144.425],
  ["M9", 287.960, 148.425]
]
