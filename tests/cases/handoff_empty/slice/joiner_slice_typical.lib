library (joiner_slice_typical) {
}
