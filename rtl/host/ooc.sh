#!/bin/sh
# =============================================================================
# ooc.sh : placed timing of the register bus in its harness
# =============================================================================

set -e
cd "$(dirname "$0")/../.."

out=build/ooc/host
mkdir -p "$out"

# Every clock a third above its rate. Real pins are used instead of
# --out-of-context, so the clocks enter on PCLK pins as in the device.
cat > "$out/host.lpf" <<'LPF'
FREQUENCY PORT "clk_host" 64 MHz;
FREQUENCY PORT "clk_dp"   128 MHz;
FREQUENCY PORT "clk_cmb"  112 MHz;
FREQUENCY PORT "clk_tx"   192 MHz;
FREQUENCY PORT "clk_ref"  32 MHz;

LOCATE COMP "clk_host" SITE "B12";
LOCATE COMP "clk_dp"   SITE "J20";
LOCATE COMP "clk_cmb"  SITE "F2";
LOCATE COMP "clk_tx"   SITE "H2";
LOCATE COMP "clk_ref"  SITE "L19";
IOBUF PORT "clk_host" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_dp"   IO_TYPE=LVDS;
IOBUF PORT "clk_cmb"  IO_TYPE=LVDS;
IOBUF PORT "clk_tx"   IO_TYPE=LVDS;
IOBUF PORT "clk_ref"  IO_TYPE=LVDS;

LOCATE COMP "spi_sclk"    SITE "A12";
LOCATE COMP "spi_cs_n"    SITE "A13";
LOCATE COMP "spi_mosi"    SITE "B13";
LOCATE COMP "spi_miso"    SITE "C13";
LOCATE COMP "irq"         SITE "D13";
LOCATE COMP "spi_miso_oe" SITE "E13";
LOCATE COMP "reset_host"  SITE "A14";
LOCATE COMP "reset_dp"    SITE "C14";
LOCATE COMP "reset_cmb"   SITE "D14";
LOCATE COMP "reset_tx"    SITE "A16";
LOCATE COMP "serial_host" SITE "B16";
LOCATE COMP "serial_dp"   SITE "E14";
LOCATE COMP "serial_cmb"  SITE "A15";
LOCATE COMP "serial_tx"   SITE "C16";
LOCATE COMP "serial_ref"  SITE "B15";
LOCATE COMP "host_check"  SITE "D16";
LOCATE COMP "dp_check"    SITE "C15";
LOCATE COMP "cmb_check"   SITE "D15";
LOCATE COMP "ref_check"   SITE "E15";
IOBUF PORT "spi_sclk"    IO_TYPE=LVCMOS33;
IOBUF PORT "spi_cs_n"    IO_TYPE=LVCMOS33;
IOBUF PORT "spi_mosi"    IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso"    IO_TYPE=LVCMOS33;
IOBUF PORT "irq"         IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso_oe" IO_TYPE=LVCMOS33;
IOBUF PORT "reset_host"  IO_TYPE=LVCMOS33;
IOBUF PORT "reset_dp"    IO_TYPE=LVCMOS33;
IOBUF PORT "reset_cmb"   IO_TYPE=LVCMOS33;
IOBUF PORT "reset_tx"    IO_TYPE=LVCMOS33;
IOBUF PORT "serial_host" IO_TYPE=LVCMOS33;
IOBUF PORT "serial_dp"   IO_TYPE=LVCMOS33;
IOBUF PORT "serial_cmb"  IO_TYPE=LVCMOS33;
IOBUF PORT "serial_tx"   IO_TYPE=LVCMOS33;
IOBUF PORT "serial_ref"  IO_TYPE=LVCMOS33;
IOBUF PORT "host_check"  IO_TYPE=LVCMOS33;
IOBUF PORT "dp_check"    IO_TYPE=LVCMOS33;
IOBUF PORT "cmb_check"   IO_TYPE=LVCMOS33;
IOBUF PORT "ref_check"   IO_TYPE=LVCMOS33;
LPF

files="rtl/common/cdc_sync.sv rtl/common/cdc_bus.sv rtl/host/spi_slave.sv rtl/host/host.sv rtl/host/host_ooc.sv"

yosys -q -l "$out/yosys.log" -p "
    read_slang $files --top host_ooc
    synth_ecp5 -top host_ooc -json $out/host.json
    tee -q -o $out/stat.txt stat"

# One placement per seed named on the command line, side by side
pids=""
for seed in "$@"; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/host.json" \
        --lpf "$out/host.lpf" --seed "$seed" \
        --report "$out/report_$seed.json" --log "$out/nextpnr_$seed.log" > /dev/null 2>&1 &
    pids="$pids $!"
done

status=0
for pid in $pids; do
    wait "$pid" || status=1
done
exit $status
