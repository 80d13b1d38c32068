#===============================================================================
# synth_keep.tcl: keep every register under its own name
#===============================================================================
# Registers whose reg carries the keep attribute are copies made to hold
# fanout (lane copies, reset tree leaves). Yosys merges equal flops even with
# keep on the wire, so the flops are split to single bits here, before any
# optimisation, and keep is set on each bit's cell.

yosys proc
yosys select -set kept a:keep w:* %i
yosys select -set kept_cells @kept %ci1:+\[Q\] c:* %i
yosys simplemap @kept_cells
yosys select -set kept_bits @kept %ci1:+\[Q\] c:* %i
yosys setattr -set keep 1 @kept_bits
yosys select -clear

# Every other flop is kept too, and no state register is recoded. A merged or
# recoded flop has no partner of its name in the RTL, and the sign-off RTL
# match then fails on every register behind it.
yosys select -set flops t:\$*dff*
yosys setattr -set keep 1 @flops
yosys setattr -set fsm_encoding \"none\" @flops %co:+\[Q\] w:* %i
yosys select -clear
