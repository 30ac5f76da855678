rtl/common/clock_gate.v
rtl/common/sram_256x128.v
rtl/engine/delay_line.v
rtl/engine/tap_multiply_sum.v
rtl/engine/vertical_filter.v
rtl/engine/horizontal_filter.v
rtl/engine/dog_row_store.v
rtl/engine/dog_buffer.v
rtl/engine/local_maximum.v
rtl/engine/offset_divider.v
rtl/engine/subpixel_refine.v
rtl/engine/color_window.v
rtl/engine/color_classifier.v
rtl/engine/candidate_fifo.v
rtl/engine/engine_config.v
rtl/engine/scale_engine.v
