# Settings of the place-and-route tool that every stage applies once its design is loaded
# (flow/common/load.tcl sources this file by the PNR_SESSION variable of tools.mk).

# The tool's repairs buffer nets into and over hardened blocks against crosstalk (RSZ-9972,
# "nets into or over blocks that need sharper edges"), which no limit asks for: sign-off times the
# extracted layout without switching neighbours. At the top these cures put 9,699 buffers on 9,053
# nets at global route (T7), 7,394 of them in the interface strip beside the partitions, where they
# raised the placed density of the 5 um east of the half-density band from 68% to 89%. Without them
# (run T8q) the repair there buffers 42 nets with real slew or length violations.
set_signoff_parts -noise_cures 0

# relief of the global route's last congested edges (relieve_congestion), called by the stages
source [file join [file dirname [info script]] congestion.tcl]

# Hold repair options of the ECO stages: ends that already meet hold stay as they are, and only
# those that miss are padded past the margin (-hold_beyond). With the margin as -hold_margin, the
# repair padded 328 shift paths of the partition that release 1.5 had left between 0 and 8 ps.
proc hold_padding_options {margin} {
  return [list -hold_margin 0 -hold_beyond $margin]
}

# The top's ECO stage pads only the ends that miss hold at the margin (-hold_missed_only), as the
# timing ECO of release 1.5 does.
proc hold_missed_options {margin} {
  return [list -hold_margin $margin -hold_missed_only]
}
