# Grade's row arbiter against stepping A's, register by register

read_verilog -lib -sv gold/rtl/pyr_clock_gate.sv
read_slang -f lanes.f gold/rtl/pyr_row_arbiter.sv --top pyr_row_arbiter
rename pyr_row_arbiter gold
read_slang -f lanes.f gate/rtl/pyr_row_arbiter.sv --top pyr_row_arbiter
rename pyr_row_arbiter gate
setattr -mod -unset top gold gate
proc
opt_clean

# Register bits of each side
design -save elaborated
splitnets -ports
tee -q -o gold_registers.txt select -list gold/c:* %x:+[Q] gold/w:* %i
tee -q -o gate_registers.txt select -list gate/c:* %x:+[Q] gate/w:* %i
design -load elaborated

# Next state, reset value and clock of every flop, and every output, from any register
# values. Each flop becomes an input for its value and outputs for the rest, and each clock
# gate becomes outputs for its pins. We avoid a sequential proof here, because the solver's
# flops ignore the clock gates and would take a new value every cycle.
opt_dff -nodffe -nosdff
splitnets -ports
expose -evert-dff gold/t:$dff gold/t:$adff gate/t:$dff gate/t:$adff
expose -evert gold/t:pyr_clock_gate gate/t:pyr_clock_gate
opt_clean
select -assert-none gold/t:*ff* gold/t:*dlatch* gold/t:pyr_clock_gate gate/t:*ff* gate/t:*dlatch* gate/t:pyr_clock_gate
miter -equiv -flatten -make_outputs gold gate next_state
hierarchy -top next_state
sat -verify -prove trigger 0 -show-ports next_state
