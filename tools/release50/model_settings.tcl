# Router settings for the timing models

# Time the inputs of a gate that share one net one by one
# laypnr takes such inputs as switching together unless told otherwise, which is faster than the Liberty tables give.
# Flat timing and sign-off read every arc alone, so a model written with joint inputs reads hold worse at the ports
# behind such a gate (12.7 ps at hwdata[9] in release 3.0's SS model, through an AO332 with B2 and B3 on one net).
set_joint_inputs 0
puts "timing model: gate inputs on one net timed one by one"
