# Bank views at the top

# Read the abstract, and each corner's timing model into its own corner
if {[info exists ::env(BANK_VIEWS)] && $::env(BANK_VIEWS) ne ""} {
  read_lef $::env(BANK_VIEWS)/tsn_bank.lef
  foreach corner {slow fast} {
    read_liberty -corner $corner $::env(BANK_VIEWS)/tsn_bank_$corner.lib
  }
}
