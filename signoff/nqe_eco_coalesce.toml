# ----------------------------------------------------------------------------
# nqe_eco_coalesce.toml : sign-off of the coalescing-time ECO
# ----------------------------------------------------------------------------

include = "signoff/nqe_eco_coalesce.limits.toml"

# make eco-copy applies eco/coalesce.patch to a copy of the design, bench,
# model and documents, and points the copy's design.json at that copy.
design  = "build/eco_coalesce/copy/design.json"

# ---- SRAM macros ------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---- Layout files -----------------------------------------------------------

# make eco-synth writes the patched RTL's netlist with the flow's synthesis.
[files]
synth = "build/eco_coalesce/flow/1_synth.v"
