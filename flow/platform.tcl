# -----------------------------------------------------------------------------
# platform.tcl : kit timing views, threads and wire parasitics
# -----------------------------------------------------------------------------
set_thread_count $::env(THREADS)

foreach lib [concat $::env(LIB_LOGIC) $::env(LIB_SEQ) $::env(LIB_CLOCK) \
               $::env(LIB_RTL_CELLS) $::env(LIB_GATES) $::env(LIB_RECOVER) $::env(LIB_MACROS)] {
  read_liberty $lib
}

# Wire parasitics and routing layers are set once the database holds the layers
proc set_platform_wires {} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Clock nets are routed on M5, not at the platform's average of 51 ohm/um
  set_wire_rc -clock -layer M5

  # Signals stay on M1 to M7, since M8 and M9 carry power
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
}
