# Tools of the flow, their fixed options and command lines

THREADS := 8

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1)
PNR_VERSION := $(shell $(PNR) --version 2>&1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>&1)

# Synthesis of block $1 into folder $2, with include folders $3 and sources $4
synth_cmd = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $1 $2 "$3" $4

# A layout session of block $1 on script $2, logged to $3
pnr_cmd = BLOCK=$1 THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl $(PNR) -no_init -no_splash -threads $(THREADS) -exit $2 > $3 2>&1

# Equivalence of block $1's netlist $2 against its RTL, guided by synthesis's
# stages $3, in folder $4, with include folders $5, Liberty $6, clocks $7,
# resets $8 and sources $9
equiv_cmd = THREADS=$(THREADS) tools/equiv.sh $1 $2 $3 $4 "$5" "$6" "$7" "$8" $9

# Four-state simulation of the sources listed in file $1, with bench top $2 and seed $3
four_state_sim = $(SIM) sim -f $1 --top $2 --seed $3 --threads 1 --build-threads 4
