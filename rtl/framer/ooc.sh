#!/bin/sh
# =============================================================================
# ooc.sh : placed timing of the framer in its harness
# =============================================================================

set -e
cd "$(dirname "$0")/../.."

out=build/ooc/framer
mkdir -p "$out"

# Every clock a third above its rate. The ODDRX2F cells need pinned pads, so
# real pins are used instead of --out-of-context.
cat > "$out/framer.lpf" <<'LPF'
FREQUENCY PORT "clk_cmb"  112 MHz;
FREQUENCY PORT "clk_tx"   192 MHz;
FREQUENCY PORT "clk_edge" 384 MHz;

LOCATE COMP "clk_edge" SITE "J20";
IOBUF PORT "clk_edge" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "clk_tx" SITE "L19";
IOBUF PORT "clk_tx" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "clk_cmb" SITE "F2";
IOBUF PORT "clk_cmb" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "tx_data[0]" SITE "D18";
IOBUF PORT "tx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[1]" SITE "F17";
IOBUF PORT "tx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[2]" SITE "H18";
IOBUF PORT "tx_data[2]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[3]" SITE "K16";
IOBUF PORT "tx_data[3]" IO_TYPE=LVDS;
LOCATE COMP "tx_clk" SITE "C20";
IOBUF PORT "tx_clk" IO_TYPE=LVDS;
LOCATE COMP "tx_frame" SITE "E20";
IOBUF PORT "tx_frame" IO_TYPE=LVDS;

LOCATE COMP "reset_cmb" SITE "A12";
IOBUF PORT "reset_cmb" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_tx" SITE "A13";
IOBUF PORT "reset_tx" IO_TYPE=LVCMOS33;
LOCATE COMP "serial_in" SITE "B13";
IOBUF PORT "serial_in" IO_TYPE=LVCMOS33;
LOCATE COMP "serial_load" SITE "C13";
IOBUF PORT "serial_load" IO_TYPE=LVCMOS33;
LOCATE COMP "overflow" SITE "D13";
IOBUF PORT "overflow" IO_TYPE=LVCMOS33;
LPF

files="rtl/common/ecp5_blackbox.sv rtl/common/cdc_sync.sv rtl/common/async_fifo.sv rtl/framer/framer.sv
       rtl/framer/lvds_tx.sv rtl/framer/framer_ooc.sv"
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

yosys -q -l "$out/yosys.log" -p "
    read_slang -D SYNTHESIS $cells $(echo $files) --top framer_ooc
    synth_ecp5 -top framer_ooc -json $out/framer.json
    tee -q -o $out/stat.txt stat"

# The framer alone with its hierarchy, flags as for the whole design
yosys -q -l "$out/unit.log" -p "
    read_slang -D SYNTHESIS $cells rtl/common/ecp5_blackbox.sv rtl/common/cdc_sync.sv rtl/common/async_fifo.sv rtl/framer/framer.sv --top framer
    hierarchy -top framer
    synth_ecp5 -noflatten -nowidelut -top framer -json $out/unit.json
    tee -q -o $out/unit_stat.txt stat"
python3 scripts/utilisation.py "$out/unit.json" --top framer > "$out/utilisation.txt"

# One placement per seed named on the command line, side by side
pids=""
for seed in "$@"; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/framer.json" \
        --lpf "$out/framer.lpf" --seed "$seed" \
        --report "$out/report_$seed.json" --log "$out/nextpnr_$seed.log" > /dev/null 2>&1 &
    pids="$pids $!"
done

status=0
for pid in $pids; do
    wait "$pid" || status=1
done
grep -H "Max frequency for clock" "$out"/nextpnr_*.log
exit $status
