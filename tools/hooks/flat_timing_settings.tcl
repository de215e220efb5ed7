# Flat timing settings of laypnr

# Time each input of a gate by its own table arc, as the sign-off's timer
# does. By default laypnr takes the inputs of registers that are loaded from
# one source (one net, or tie cells of one value) as switching together, and
# shortens their early arcs by up to 20 ps and lengthens their late ones. In
# the decoder that gave full adders and XOR gates negative delays and a hold
# miss that the sign-off does not see.
set_joint_inputs 0
