#!/usr/bin/env bash
# Four-state reset check

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/xprop
cycles=400
replacements=()
kit_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kits=("$kit_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")

fail() {
  echo "xprop: $1"
  echo "XPROP FAIL"
  exit 1
}

# read options
while [ $# -gt 0 ]; do
  case $1 in
    --replace) replacements+=("$2"); shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--replace FILE]... [--cycles N] [--out DIR]"; exit 2 ;;
  esac
done
mkdir -p "$out"

# collect the sources, package first
sources=(rtl/sme_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/sme_pkg.sv ] || sources+=("$file")
done
for replacement in "${replacements[@]}"; do
  name=$(basename "${replacement%.*}")
  found=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]%.*}")" = "$name" ]; then
      sources[$index]=$replacement
      found=1
    fi
  done
  if [ $found -eq 0 ] || [ ! -f "$replacement" ]; then
    fail "$replacement does not replace a file of rtl/"
  fi
  echo "xprop: rtl/$name.sv replaced by $replacement"
done
for file in tb/macros/fakeram_256x128.v tb/macros/fakeram7_64x256.v "${kits[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# write the testbench
cat > "$out/xprop_tb.sv" <<'EOF'
// Four-state reset testbench
`timescale 1ns/1ps

module xprop_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         win_valid;
  logic [127:0] win_data;
  logic         src_valid;
  logic [239:0] src_data;
  logic         seed_valid;
  logic [31:0]  seed_data;
  logic         stall;
  logic         res_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire          win_ready;
  wire          src_ready;
  wire          seed_ready;
  wire          res_valid;
  wire  [63:0]  res_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  int cycles;
  int samples = 0;
  int unknown = 0;
  int results = 0;
  int source_words = 0;
  int seed_words = 0;
  int window_words = 0;
  int apb_accesses = 0;
  bit checking = 1'b0;

  sarnen_me dut (.*);

  always #0.4715 clk = ~clk;
  always #5 pclk = ~pclk;

  // sample the control outputs mid-cycle in both domains
  task automatic sample(input string domain);
    samples++;

    // Icarus 13 gives $isunknown of a concatenation as 1, so test the parity instead.
    if ((^{win_ready, src_ready, seed_ready, res_valid, apb_pready, apb_pslverr}) === 1'bx) begin
      unknown++;
      if (unknown <= 10) begin
        $display("xprop: unknown at %0.3f ns (%s): win_ready=%b src_ready=%b seed_ready=%b res_valid=%b apb_pready=%b apb_pslverr=%b",
                 $realtime, domain, win_ready, src_ready, seed_ready, res_valid, apb_pready, apb_pslverr);
      end
    end
  endtask

  always @(negedge clk) if (checking) sample("clk");
  always @(posedge clk) if (checking && res_valid === 1'b1 && res_ready === 1'b1) results++;
  always @(negedge pclk) if (checking) sample("pclk");

  // offer words on one valid/ready port
  task automatic offer_source(input int words);
    for (int n = 0; n < words; n++) begin
      @(negedge clk);
      src_valid = 1'b1;
      src_data = {8{30'(n * 7 + 3)}};
      @(posedge clk);
      while (src_ready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    src_valid = 1'b0;
    source_words += words;
    $display("xprop: %0d source words taken", words);
  endtask

  task automatic offer_seed(input logic [31:0] word);
    @(negedge clk);
    seed_valid = 1'b1;
    seed_data = word;
    @(posedge clk);
    while (seed_ready !== 1'b1) @(posedge clk);
    @(negedge clk);
    seed_valid = 1'b0;
    seed_words++;
    $display("xprop: seed word %h taken", word);
  endtask

  task automatic offer_window(input int words);
    for (int n = 0; n < words; n++) begin
      @(negedge clk);
      win_valid = 1'b1;
      win_data = {6'd0, 1'b0, n == 0, {4{30'(n + 1)}}};
      @(posedge clk);
      while (win_ready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    win_valid = 1'b0;
    window_words += words;
    $display("xprop: %0d window words taken", words);
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) @(posedge pclk);
    apb_accesses++;
    $display("xprop: apb access to %h done (write %b), prdata %h, pslverr %b", address, write, apb_prdata, apb_pslverr);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;

    // leave every input unknown for a few edges
    $display("xprop: inputs unknown");
    repeat (3) @(posedge pclk);

    // assert both resets with the other inputs at 0
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    {win_valid, src_valid, seed_valid, stall, res_ready} = '0;
    {apb_psel, apb_penable, apb_pwrite} = '0;
    win_data = '0;
    src_data = '0;
    seed_data = '0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_in = '0;
    $display("xprop: resets asserted at %0.3f ns", $realtime);
    fork
      repeat (10) @(posedge clk);
      repeat (4) @(posedge pclk);
    join

    // release both resets away from either clock edge
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    res_ready = 1'b1;
    checking = 1'b1;
    $display("xprop: resets released at %0.3f ns, checking %0d clk cycles", $realtime, cycles);

    // offer a block, a window transfer, stalls and APB accesses
    fork
      offer_source(32);
      begin
        offer_seed(32'h8810_0000);
        offer_seed(32'h0000_fe03);
        offer_seed(32'h9000_0000);
      end
      begin
        repeat (60) @(posedge clk);
        offer_window(8);
      end
      begin
        repeat (80) @(posedge clk);
        @(negedge clk) stall = 1'b1;
        repeat (3) @(negedge clk);
        stall = 1'b0;
        repeat (20) @(negedge clk);
        stall = 1'b1;
        @(negedge clk) stall = 1'b0;
      end
      begin
        repeat (6) @(posedge pclk);
        apb_access(1'b1, 12'h004, 32'h0000_0180);
        apb_access(1'b0, 12'h000, 32'h0);
        apb_access(1'b0, 12'h00c, 32'h0);
      end
    join_none

    repeat (cycles) @(posedge clk);
    @(negedge clk);
    $display("xprop: %0d result words taken", results);
    $display("xprop: %0d samples, %0d with an unknown control output", samples, unknown);

    // A design that never leaves reset shows no unknown either, so the traffic must also complete.
    if (source_words != 32 || seed_words != 3 || window_words != 8 || apb_accesses != 3 || results < 2) begin
      $display("xprop: traffic incomplete: %0d of 32 source, %0d of 3 seed and %0d of 8 window words, %0d of 3 APB accesses, %0d of 2 results",
               source_words, seed_words, window_words, apb_accesses, results);
      $display("XPROP FAIL");
    end else if (unknown == 0 && samples >= cycles) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
EOF

# compile
echo "xprop: compiling ${#sources[@]} RTL files with iverilog"
status=0
iverilog -g2012 -s xprop_tb -o "$out/xprop.vvp" "${sources[@]}" \
  tb/macros/fakeram_256x128.v tb/macros/fakeram7_64x256.v "${kits[@]}" "$out/xprop_tb.sv" \
  > "$out/compile.log" 2>&1 || status=$?

# The kit's specify blocks draw a "sorry" that only concerns timing, and a constant select
# in always_comb only widens the sensitivity. Any other "sorry" may hide a construct that
# Icarus skips, so it stops the check.
unsupported=$(grep -v 'ifnone with an edge-sensitive path\|constant selects in always_\* processes' "$out/compile.log" \
  | grep -c 'sorry' || true)
if [ $status -ne 0 ] || [ "$unsupported" -ne 0 ]; then
  grep -v 'ifnone with an edge-sensitive path\|constant selects in always_\* processes' "$out/compile.log" \
    | grep 'error\|sorry\|fault' | awk '!seen[$1]++' | sort -t: -k1,1 -k2,2n | head -n 60
  fail "iverilog could not read the design (exit $status), see $out/compile.log"
fi

# simulate
echo "xprop: simulating"
set +e
vvp -n "$out/xprop.vvp" "+cycles=$cycles" 2>&1 | tee "$out/sim.log" | grep --line-buffered '^xprop\|XPROP'
status=${PIPESTATUS[0]}
set -e
last=$(grep 'XPROP' "$out/sim.log" | tail -n 1 || true)
if [ $status -ne 0 ] || [ "$last" != "XPROP PASS" ]; then
  echo "xprop: failed (vvp exit $status), see $out/sim.log"
  [ "$last" = "XPROP FAIL" ] || echo "XPROP FAIL"
  exit 1
fi
echo "xprop: every control output known for $cycles clk cycles after reset"
