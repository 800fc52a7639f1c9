include = "signoff/nakhodka_drm.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"
stage = "6_final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# run-time LEF copies with antenna gate area on every input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/longlife/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/longlife/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["u_symbol_path/u_combiner/u_c*/u_macro/addr0*", "u_symbol_path/u_combiner/u_c*/u_macro/addr1*",
        "u_symbol_path/u_combiner/u_c*/u_macro/wmask0*",
        "u_soft_path/u_soft_buffer/u_bank*/u_macro/addr0*", "u_soft_path/u_soft_buffer/u_bank*/u_macro/addr1*",
        "u_soft_path/u_soft_buffer/u_bank*/u_macro/wmask0*"]
reason = "the SRAM views limit address and mask transition to 0.04 ns, which no cell meets; the pins are held to the SDC's 1.0 ns data limit"

# supply feeds at the met5 strap ends on the west and east edges
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
sources.VPWR = [["met5", 1.0, 190.88], ["met5", 1.0, 517.28], ["met5", 1.0, 870.88], ["met5", 1.0, 1197.28], ["met5", 1.0, 1523.68],
                ["met5", 3361.14, 190.88], ["met5", 3361.14, 517.28], ["met5", 3361.14, 870.88], ["met5", 3361.14, 1197.28], ["met5", 3361.14, 1523.68]]
sources.VGND = [["met5", 1.0, 187.68], ["met5", 1.0, 514.08], ["met5", 1.0, 867.68], ["met5", 1.0, 1194.08], ["met5", 1.0, 1520.48],
                ["met5", 3361.14, 187.68], ["met5", 3361.14, 514.08], ["met5", 3361.14, 867.68], ["met5", 3361.14, 1194.08], ["met5", 3361.14, 1520.48]]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage stitches eight chains into scan_in and scan_out, which the RTL leaves open and ties low, and drives every scan enable pin from scan_en"

# lockup latch of the chain that ends on the pclk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a negative-level lockup latch on clk holds the last clk bit of the chain that carries the pclk flops (its number follows the placement) for half a cycle, so that the first pclk flop of the chain shifts without a race between the two trees"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo.write_gray", "u_desc_fifo.write_bin[2]"]
stages = 3
reason = "Gray write pointer of the descriptor FIFO into the clk domain, whose top bit is shared with the binary count. The third stage makes a pointer cleared by a reset arrive after the flush flag that came with it"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo.read_gray", "u_desc_fifo.read_bin[2]"]
stages = 3
reason = "Gray read pointer of the descriptor FIFO into the pclk domain, whose top bit is shared with the binary count. The third stage makes a pointer cleared by a reset arrive after the flush flag that came with it"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo.apb_flush", "u_desc_fifo.apb_flushed"]
reason = "flush request and answer of the pclk side of the descriptor FIFO into the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo.core_flush", "u_desc_fifo.core_flushed"]
reason = "flush request and answer of the clk side of the descriptor FIFO into the pclk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_sync.toggle"]
stages = 3
reason = "one toggle per core event into the pclk domain, in three stages so that a toggle changed by a reset arrives while events are masked"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_sync.toggle_seen"]
reason = "acknowledge of each event toggle back into the clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_desc_fifo.words"]
reason = "FIFO words written in the pclk domain and read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop synchronizer of the domain it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset ports straight through, so that scan controls every asynchronous reset"

# unused bit 31
[[allow]]
what = "constant_output"
names = ["apb_prdata[31]"]
reason = "no register has a bit 31, so it always reads 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[31]"]
reason = "no register has a bit 31"
