#!/bin/sh
# =============================================================================
# ooc.sh : out-of-context synthesis and timing of one capture
# =============================================================================

set -e
cd "$(dirname "$0")/../.."

out=${1:-build/ooc/capture}
seed=${2:-1}
mkdir -p "$out"

files="rtl/common/cdc_sync.sv rtl/common/cdc_bus.sv rtl/common/reset_sync.sv
       rtl/common/async_fifo.sv rtl/capture/capture_pkg.sv rtl/capture/capture.sv
       rtl/capture/capture_ooc.sv"

cells="$(yosys-config --datdir)/ecp5/cells_bb.v"
yosys -q -l "$out/yosys.log" -p "
    read_slang --best-effort-hierarchy -D SYNTHESIS $cells $(echo $files) --top capture_ooc
    hierarchy -top capture_ooc
    synth_ecp5 -top capture_ooc -json $out/capture_ooc.json
    tee -q -o $out/stat.txt stat"

# ADC 1 pins of the pin plan, clocks a third above their rates
cat > "$out/capture_ooc.lpf" <<LPF
LOCATE COMP "dco" SITE "L19";
IOBUF PORT "dco" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fco" SITE "N18";
IOBUF PORT "fco" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane[0]" SITE "R16";
IOBUF PORT "lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane[1]" SITE "P19";
IOBUF PORT "lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane[2]" SITE "T20";
IOBUF PORT "lane[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane[3]" SITE "U19";
IOBUF PORT "lane[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "clk_ref" SITE "B12";
LOCATE COMP "clk_dp" SITE "B11";
LOCATE COMP "clk_host" SITE "D11";
LOCATE COMP "stop_request" SITE "A12";
LOCATE COMP "divider_request" SITE "A13";
LOCATE COMP "reset_rx" SITE "B13";
LOCATE COMP "reset_branch" SITE "D13";
LOCATE COMP "reset_host" SITE "A14";
LOCATE COMP "serial_host" SITE "C14";
LOCATE COMP "dp_check" SITE "D14";
LOCATE COMP "host_check" SITE "E14";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_dp" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_host" IO_TYPE=LVCMOS33;
IOBUF PORT "stop_request" IO_TYPE=LVCMOS33;
IOBUF PORT "divider_request" IO_TYPE=LVCMOS33;
IOBUF PORT "reset_rx" IO_TYPE=LVCMOS33;
IOBUF PORT "reset_branch" IO_TYPE=LVCMOS33;
IOBUF PORT "reset_host" IO_TYPE=LVCMOS33;
IOBUF PORT "serial_host" IO_TYPE=LVCMOS33;
IOBUF PORT "dp_check" IO_TYPE=LVCMOS33;
IOBUF PORT "host_check" IO_TYPE=LVCMOS33;
FREQUENCY PORT "dco" 384.0 MHz;
FREQUENCY NET "u_capture.clk_rx_edge" 384.0 MHz;
FREQUENCY NET "clk_rx" 192.0 MHz;
FREQUENCY PORT "clk_dp" 128.0 MHz;
FREQUENCY PORT "clk_host" 64.0 MHz;
FREQUENCY PORT "clk_ref" 32.0 MHz;
LPF

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$out/capture_ooc.json" --lpf "$out/capture_ooc.lpf" --seed "$seed" \
    --report "$out/report.json" --sdf "$out/routed.sdf" --log "$out/nextpnr.log"

# Paths into the delay cell controls, then their registers in the netlist.
# The netlist check comes last, so a netlist that fails it is still timed.
python3 scripts/delay_controls.py paths "$out/routed.sdf" > "$out/delay_paths.txt"
python3 scripts/delay_controls.py netlist "$out/capture_ooc.json"
