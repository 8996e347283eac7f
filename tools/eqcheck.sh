#!/usr/bin/env bash
# --------------------------------------------------------------------
# eqcheck.sh
# Equivalence of a scan-stitched netlist against the RTL
# --------------------------------------------------------------------

# Invoked as: tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR RTL_FILES...
set -euo pipefail
netlist=$1
stages=$2
work=$(realpath -m "$3")
shift 3
lib_dir=$PLATFORM_DIR/lib/NLDM

# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder and reads everything from in/ below it.
rm -rf "$work"
mkdir -p "$work/in"

libraries=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
        libraries+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | sort | head -1)")
    done
    libraries+=("$(ls $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)")
done
for macro in fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do
    libraries+=("$lib_dir/$macro.lib")
done
for library in "${libraries[@]}"; do
    case $library in
        *.gz) gunzip -c "$library" > "$work/in/$(basename "$library" .gz)" ;;
        *)    cp "$library" "$work/in/" ;;
    esac
done
library_names=$(cd "$work/in" && ls *.lib)

# Scan outputs are tied low in the RTL and carry the chains in the netlist, so both sides lose them.
gatesyn ref --top schio $(for name in $library_names; do echo --lib "$work/in/$name"; done) \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
python3 scripts/remove_ports.py --netlist "$netlist" --top schio --port scan_out --out "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# --------------------------------------------------------------------
# Job
# --------------------------------------------------------------------

# Both clocks are listed, so the control rule is off and the FIFO crossing goes unchecked here.
# scan_en is held low, which gives the functional paths of the scan flops.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'schio'"
    echo "verilog_design2_top: 'schio'"
    echo "liberty_files: [$(for name in $library_names; do printf "'in/%s', " "$name"; done | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'fe_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "budget_wall_s: 1800"
    echo "threads: ${SCHIO_THREADS:-8}"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
