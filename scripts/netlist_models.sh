# Verilator cell models from the kit's Liberty

netlist_verilator_flags=(--timing --x-assign fast --x-initial fast -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps)

# List the typical-corner Liberty files of every cell group and threshold voltage
liberty_files() {
  local file
  for file in "$1"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_TT_nldm_*.lib*; do
    [ -e "$file" ] || return 1
    echo "$file"
  done
}

# Write the cells of LIBERTY_DIR to OUT_FILE, with a model for each clock gate in the list
write_cell_models() {
  local liberty_dir=$1
  local out_file=$2
  local log_file=$3
  shift 3
  local reads=""
  local library
  local gate

  # Read every library into one design
  for library in $(liberty_files "$liberty_dir"); do
    reads="$reads read_liberty -ignore_miss_func $library;"
  done
  [ -n "$reads" ] || return 1
  yosys -q -l "$log_file" -p "$reads write_verilog -noattr $out_file" > /dev/null 2>&1 || return 1

  # Model the clock gates, which read_liberty leaves out
  # The enable latch is open while CLK is low, and SE forces the enable.
  for gate in "$@"; do
    case $gate in
      ICG*)
        printf '%s\n' "" "module $gate (GCLK, ENA, SE, CLK);" "  output GCLK;" "  input ENA, SE, CLK;" \
          "  reg enable;" "  always_latch" "    if (!CLK) enable = ENA | SE;" "  assign GCLK = CLK & enable;" \
          "endmodule" >> "$out_file" ;;
    esac
  done
}
