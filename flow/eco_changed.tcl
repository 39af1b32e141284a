yosys -import

# Registers whose next state differs between the base RTL and the new RTL
# Both designs are elaborated, flattened and compared bit by bit at their register outputs, ports and cell outputs.
# Every other net is made anonymous, so that no inner net of the changed logic becomes a cut point and hides the
# registers behind it. Logic that did not change is merged structurally before the proofs, which keeps the
# multipliers out of the SAT solver.
set reports $::env(REPORTS_DIR)
file mkdir $reports

proc elaborate {files name} {
    read_liberty -lib $::env(STD_LIB_SLOW)
    foreach lib $::env(MACRO_LIBS_SLOW) {
        read_liberty -lib $lib
    }
    read_slang --top $::env(DESIGN_TOP) -G LANES=$::env(LANES) --ignore-assertions -D SYNTHESIS {*}$files
    hierarchy -top $::env(DESIGN_TOP)
    yosys proc
    memory
    flatten
    opt_clean
    select -set keep t:\$*dff* t:\$*dlatch* t:sg13g2_* t:RM_* %u %u %u %co w:* %i x:* %u
    yosys rename -hide w:* @keep %d
    opt_clean
    yosys rename $::env(DESIGN_TOP) $name
}

elaborate $::env(BASE_RTL_FILES) gold
design -stash gold
elaborate $::env(RTL_FILES) gate
design -copy-from gold -as gold gold

async2sync
equiv_make gold gate equiv
hierarchy -top equiv
opt_merge
equiv_simple -seq 1
tee -o $::env(OUTPUT) equiv_status
