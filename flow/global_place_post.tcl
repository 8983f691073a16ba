# Buffers from timing-driven placement and port buffering join the supply nets
global_connect
