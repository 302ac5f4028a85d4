library (joiner_slice_slow) {
}
