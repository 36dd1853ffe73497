rtl/common/cdc_sync.sv
rtl/common/cdc_pulse.sv
rtl/common/cdc_bus.sv
rtl/common/reset_sync.sv
rtl/common/reset_pipe.sv
rtl/common/ecp5_blackbox.sv
rtl/common/async_fifo.sv
rtl/capture/capture_pkg.sv
rtl/capture/capture.sv
-Irtl/frontend
rtl/frontend/frontend.sv
rtl/frontend/agc.sv
rtl/timing/guard_angle.sv
rtl/timing/guard_correlator.sv
rtl/timing/timing.sv
rtl/fft/fft_pkg.sv
rtl/fft/fft_adder.sv
rtl/fft/fft_twiddle.sv
rtl/fft/fft_butterfly.sv
rtl/fft/fft_rotator.sv
rtl/fft/fft1024.sv
rtl/estimator/estimator_ram.sv
rtl/estimator/estimator.sv
rtl/branch/branch.sv
rtl/snapshot/snapshot_buffer.sv
rtl/snapshot/snapshot.sv
rtl/combiner/combiner_skid.sv
rtl/combiner/combiner_align.sv
rtl/combiner/combiner_scale.sv
rtl/combiner/combiner_cordic.sv
rtl/combiner/combiner_delay.sv
rtl/combiner/combiner_demap.sv
rtl/combiner/combiner_output.sv
rtl/combiner/combiner.sv
rtl/framer/framer.sv
rtl/framer/lvds_tx.sv
rtl/host/spi_slave.sv
rtl/host/host.sv
rtl/top/clock_reset.sv
rtl/top/top.sv
