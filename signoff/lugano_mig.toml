include = "signoff/lugano_mig.limits.toml"
design = "design.json"
patience = 4

# The final database by default; -D stage=NAME judges another stage's
# database and its GDS.
[vars]
stage = "6_final"

[files]
synth = "build/lugano_mig/1_synth.v"
odb = "build/lugano_mig/$stage.odb"
gds = "build/lugano_mig/$stage.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories: the kit's views with our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement; scan ports stand in the RTL with outputs tied low"

[power]
workload = "test=workload"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "far_rst_n"]
modes = ["func"]
reason = "each domain's reset pin is asserted asynchronously and released through a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_control.core_rst_n_q_reg", "u_clock_control.far_rst_n_q_reg"]
modes = ["func"]
reason = "either domain's registered reset clears both halves of both crossing FIFOs, through a reset synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_fifo.read_bin_q[4]_reg", "u_event_fifo.read_gray_q[*]_reg", "u_event_fifo.u_write_ptr_sync.d[*]_reg", "u_request_fifo.read_bin_q[3]_reg", "u_request_fifo.read_gray_q[*]_reg", "u_request_fifo.u_write_ptr_sync.d[*]_reg"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers; the top bit of a binary pointer equals its top Gray bit, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_far_port.far_draining_reg"]
reason = "the far side's drain status after a core reset, a level into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_event_fifo.storage[*][*]_reg", "u_request_fifo.storage[*][*]_reg"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"
