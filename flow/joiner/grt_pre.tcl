# Clock nets go on M5 to M7 only. On the platform's M4 the long clock spine
# from the south-centre pin to the slices read 409 to 455 ps of arrival at the
# slice pins, against 297 ps on the upper layers.
set_routing_layers -clock M5-M7
