# ============================================================================
# rtl_proof.tcl  Register-matched equivalence of two RTL releases
# ============================================================================

yosys -import

set top    $::env(PROOF_TOP)
set out    $::env(PROOF_OUT)
set stubs  $::env(PROOF_BLACKBOXES)
set macros {t:fakeram_256x64 t:fakeram_256x128 t:ICGx1_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Reference and revised RTL
# ----------------------------------------------------------------------------

# Both sides take the macros and the clock gate cell from one stub file, so
# their ports are the same. Assertions are left out of the proof.
yosys read_slang --ignore-assertions --top $top $stubs {*}$::env(PROOF_REFERENCE)
yosys rename $top gold
yosys read_slang --ignore-assertions --top $top $stubs {*}$::env(PROOF_REVISED)
yosys rename $top gate

yosys proc
yosys write_json $out/rtl_registers.json

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Memories become word registers, and no register is folded into a read port,
# so that every register keeps the name it has in the RTL.
yosys memory -nordff
yosys opt_clean
yosys dffunmap

# Black box pins become ports of the same name on both sides.
yosys expose -evert {*}$macros
yosys write_json $out/registers.json

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys tee -q -o $out/points.txt select -list t:\$equiv %ci:+\[A\] t:\$equiv %d

# Each point is proved from the matched registers and points of its own cone.
# Induction over the whole design had not ended after 30 minutes, where this
# takes two, so a point left open here fails the proof.
yosys equiv_simple
yosys tee -o $out/status.txt equiv_status
