# LIBRARIES
# One corner a session. With several corners loaded, every corner's model
# gets the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set corner $::env(VIEWS_CORNER)
set corner_libs {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
if {![dict exists $corner_libs $corner]} {
  error "VIEWS_CORNER is $corner, expected slow, typical or fast"
}
# The macros' views are typical only and serve every corner.
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# DATABASE
log_cmd read_db $::env(VIEWS_ODB)
