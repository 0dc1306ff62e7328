# Top-level final report set-up

# Give M8 and M9 the resistance of the extraction rules. The platform leaves
# them at none, and the supply analysis of the final report stops on that.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
puts "final report: M8 and M9 given their resistance for the supply analysis"
