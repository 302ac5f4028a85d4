library (joiner_slice_fast) {
}
