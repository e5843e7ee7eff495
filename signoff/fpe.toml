include = ["signoff/fpe.limits.toml", "signoff/fpe.faults.toml"]
design = "design.json"

# about 110,000 cells, so every tool gets three times its usual time
patience = 3

# the database that stands for the layout; an earlier stage can be judged with -D stage=3_place
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/fpe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fpe/base/$stage.odb"
gds = "build/flow/results/asap7/fpe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after synthesis and the chains are stitched after placement, and scan_out is tied low in the RTL until then"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "stream_rst_n"]
modes = ["func"]
reason = "each raw reset asserts asynchronously and is released through its own reset_sync, and shift mode holds both released"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo*write_gray_q", "u_in_fifo*read_gray_q", "u_out_fifo*write_gray_q", "u_out_fifo*read_gray_q",
        "u_in_fifo*write_bin_q[6]", "u_out_fifo*write_bin_q[6]"]
reason = "FIFO pointers in Gray code, one bit moving per step, each bit through sync_2ff. The top Gray bit equals the top binary bit, so synthesis keeps write_bin_q[6] for both. Multi-step moves happen only while the other side is closed"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo*write_closed_q", "u_in_fifo*read_closed_q", "u_out_fifo*write_closed_q", "u_out_fifo*read_closed_q"]
reason = "FIFO side-closed levels, held for the whole reset of their domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq*grant"]
reason = "admission grant, a level that stays high until a frame header is taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core*stage2_n", "u_rst_stream*stage2_n"]
reason = "each domain's reset as seen by the other domain, through a plain sync_2ff with synchronous assertion and release"

# hand-off views, committed by make handoff-commit
[[rebuilt]]
committed = "views/fpe.lef"
built = "build/handoff/fpe.lef"

[[rebuilt]]
committed = "views/fpe_*.lib"
built = "build/handoff/fpe_*.lib"

[[rebuilt]]
committed = "views/fpe_*.sdc"
built = "build/handoff/fpe_*.sdc"

[[rebuilt]]
committed = "views/fpe_scan_chains.txt"
built = "build/handoff/fpe_scan_chains.txt"
