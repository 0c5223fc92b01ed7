library (clock_slew_inputs_ff) {
}
