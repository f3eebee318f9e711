# Timing tool hooks

# Time every input of a gate on its own, as sign-off's timer does. By default the layout tool
# takes inputs that it traces to one signal as switching together and adds a delay for that,
# which the kit's tables and sign-off leave out. With scan_en held at 0 it traces the carry
# registers of cfr_stage's limit adder whose D is tied low, and four full adders of that adder
# came out 6 to 7 ps slower each. Source this before the parasitics are read.
proc time_inputs_alone {} {
    set_joint_inputs 0
    puts "timing: inputs of a gate timed one by one"
}
