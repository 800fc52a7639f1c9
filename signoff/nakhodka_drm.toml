include = "signoff/nakhodka_drm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
