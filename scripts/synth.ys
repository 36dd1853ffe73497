# ============================================================================
# synth.ys : whole-design synthesis for the LFE5U-85F
# ============================================================================

# Each unit and crossing cell is kept as hierarchy (keep_units.ys), so that
# every unit's resources can be reported, and the rest is flattened.
# build/synth/cells.f names the ECP5 cell library of the installed Yosys.
# The netlist goes to synth.json; scripts/carry_ends.py writes top.json.
read_slang --best-effort-hierarchy -D SYNTHESIS -f build/synth/cells.f -f rtl/sources.f --top top
hierarchy -top top
script scripts/keep_units.ys
# Compares against constants go to LUTs, as a carry chain for each of them
# cost about 950 TRELLIS_COMB more, which the full device cannot spare
synth_ecp5 -nowidelut -cmp2softlogic -top top
# Flattening leaves scope records with no ports; no later tool reads them
delete t:$scopeinfo
write_json build/synth/synth.json
tee -q -o build/synth/stat.txt stat
