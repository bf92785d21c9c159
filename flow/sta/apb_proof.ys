# Proof behind the APB multicycle paths of constraints/trk_subsys.sdc

# Registers as ports
# Each flip-flop becomes an input (its state) and an output (its next state),
# so the proof covers one clock edge from any state.
hierarchy -top trk_regs
proc
flatten
opt_clean
dffunmap
delete -output trk_regs/apb_prdata trk_regs/apb_pslverr
expose -evert-dff trk_regs/t:$dff trk_regs/t:$adff
opt_clean
select -assert-none trk_regs/t:$dff trk_regs/t:$adff

# Copy with the APB inputs tied low
copy trk_regs tied
cd tied
rename apb_psel apb_psel_tied
rename apb_penable apb_penable_tied
rename apb_pwrite apb_pwrite_tied
rename apb_paddr apb_paddr_tied
rename apb_pwdata apb_pwdata_tied
cd ..
delete -input tied/apb_psel_tied tied/apb_penable_tied tied/apb_pwrite_tied tied/apb_paddr_tied tied/apb_pwdata_tied
cd tied
connect -set apb_psel_tied 1'b0
connect -set apb_penable_tied 1'b0
connect -set apb_pwrite_tied 1'b0
connect -set apb_paddr_tied 12'd0
connect -set apb_pwdata_tied 32'd0
add -input apb_psel 1
add -input apb_penable 1
add -input apb_pwrite 1
add -input apb_paddr 12
add -input apb_pwdata 32
cd ..

# Same next state and outputs whenever pclk_en is low
# With pclk_en low, no register of trk_regs and no output other than
# apb_prdata and apb_pslverr may depend on the APB inputs. The caller reads
# gen_clkdiv and trk_regs before this script.
miter -equiv -flatten -make_outputs trk_regs tied miter
hierarchy -top miter
select -assert-min 40 miter/o:gold_*.d
sat -verify -prove trigger 0 -set gold_pclk_en 0 -show-ports miter
