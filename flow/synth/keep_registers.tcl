# Keep marked registers

# Yosys merges equal registers even when their nets are marked keep, which would fold
# the replicated ready registers into one. Split the marked registers into single bits
# and mark the cells themselves, so that no later pass merges them.
select -set kept_registers w:* a:keep %i %ci1 c:* %i
simplemap @kept_registers
select -set kept_registers w:* a:keep %i %ci1 c:* %i
setattr -set keep 1 @kept_registers
select -clear

# Release the marked registers' output nets
# The registers map to flops with an inverted output, so a kept true-polarity net would
# keep an inverter that nothing reads.
select -set kept_outputs @kept_registers %co1 w:* %i a:keep %i
setattr -unset keep @kept_outputs
select -clear
