# Sign-off of the beam search decoder, hardened flat as one level
include = "signoff/beam_search_decoder.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/beam_search_decoder/synth.v"
odb = "build/beam_search_decoder/final.odb"
gds = "build/beam_search_decoder/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beam_search_decoder.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/beam_search_decoder.sdc"]
vars = { MODE = "shift" }

# Port budgets that the specification leaves open. The scan ports take the NPU
# ports' budgets in both modes, and in shift mode every functional port keeps
# its func budget, so that no port goes untimed while the chains shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["score_*", "state_out_*", "state_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["transcript_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Kit macros without a model of their own
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Transcript FIFO and reset copies
[[crossing]]
scheme = "reset"
from = ["rst_n", "audio_rst_n"]
modes = ["func"]
reason = "outside resets, released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "audio_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets still while it shifts"

[[crossing]]
scheme = "reset"
from = ["core_reset.stages", "audio_reset.stages"]
modes = ["func"]
reason = "each domain's synchronized reset also resets the FIFO's far side through a reset synchronizer of that side"

[[crossing]]
scheme = "synchroniser"
from = ["transcript.write_gray", "transcript.read_gray", "transcript.write_binary[3]"]
reason = "Gray-coded FIFO pointers; synthesis merges the write pointer's top Gray bit with the equal top bit of the binary count"

[[crossing]]
scheme = "qualified"
from = ["transcript.words"]
reason = "FIFO words, read only behind the synchronized write pointer"
