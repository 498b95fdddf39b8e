# Abstract of the top

read_db $::env(DATABASE)

# Block every layer in use over the whole die
# The top uses every metal, TopMetal2 for its supply straps, so an
# integrator reaches the pins from outside the edge and routes nothing over
# the macro. The pins keep the shapes that the GDS gives them.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
