# Top floorplan hook

source $::env(FLOW_SCRIPTS)/top_outline.tcl

# Leave out laypnr's cures of nets that switching neighbours may throw (block inputs, wires over the tiles, resets).
# No limit asks for them: at the global route of run R8 they put 27,131 buffers on 18,653 nets (RSZ-9972) and cost
# the spine's paths their slack. The setting is kept in the database for every later stage.
set_signoff_parts -noise_cures 0
puts "Top floorplan: signoff parts [get_signoff_parts]"
