#!/usr/bin/env bash
set -uo pipefail

level=${1:-}
netlist=${2:-}
slice_netlist=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=$(( ${NUM_CORES:-4} < 4 ? ${NUM_CORES:-4} : 4 ))

fail() {
    echo "scan_shift: FAIL ${level:-no level}: $*"
    exit 1
}

case $level in
    rce_slice) top=0 ;;
    alterf_rce) top=1 ;;
    *) fail "usage: scripts/scan_shift.sh rce_slice NETLIST | alterf_rce NETLIST SLICE_NETLIST" ;;
esac
netlists=$netlist
if [ $top -eq 1 ]; then
    netlists="$slice_netlist $netlist"
fi
for file in $netlists; do
    [ -f "$file" ] || fail "missing netlist '$file'"
done
[ -n "$netlists" ] || fail "no netlist given"

build=build/gatesim/scan_shift_${level}_$(basename "$netlist" .v)
rm -rf "$build"
mkdir -p "$build"
start=$(date +%s)

# CELL MODELS
# The kit models cover the RVT flavour only, so each flavour in the netlists gets a renamed
# copy of the combinational files.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in AO INVBUF OA SIMPLE; do
    [ -f "$kit/asap7sc7p5t_${file}_RVT_TT_201020.v" ] || fail "missing kit model $file"
done
cat "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit/empty.v" >"$build/cells_R.v"
cells=$(cat $netlists | grep -oE '^ +[A-Za-z][A-Za-z0-9_]*ASAP7_75t_[A-Z]+ ' | tr -d ' ' | sort -u)
for flavour in $(grep -oE '_75t_[A-Z]+$' <<<"$cells" | sort -u | sed 's/_75t_//'); do
    [ "$flavour" = R ] && continue
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$build/cells_R.v" >"$build/cells_$flavour.v"
done

# The kit's sequential models are tables that change their output in the active region, so a
# flop on a gated clock would take the new value of a flop on the root clock. These models
# change at the edge with a nonblocking assignment instead, as the Liberty functions say.
sequential=$(grep -E '^(SDF|SDH|DFF|DHL|DLL|ICG)' <<<"$cells")
unknown=$(grep -vE '^(SDFH|DFFHQN|ICG)' <<<"$sequential")
[ -z "$unknown" ] || fail "no shift model for sequential cells $(echo $unknown)"
for cell in $sequential; do
    case $cell in
        SDFH*)
            printf 'module %s (output reg QN, input D, input SE, input SI, input CLK);\n' "$cell"
            printf '  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n' ;;
        DFFHQN*)
            printf 'module %s (output reg QN, input D, input CLK);\n' "$cell"
            printf '  always @(posedge CLK) QN <= ~D;\nendmodule\n' ;;
        ICG*)
            printf 'module %s (output GCLK, input ENA, input SE, input CLK);\n  reg open;\n' "$cell"
            printf '  always_latch if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n' ;;
    esac
done >"$build/sequential.v"

# CHAINS
# Every chain is walked from its scan output back to its scan input. The count of scan flops
# gives its length, and the flops and inverters on the way give its inversion.
cat >"$build/chains.tcl" <<'TCL'
# OUTPUT PINS OF THE KIT CELLS
set kit_outputs [dict create]
foreach file [glob [lindex $argv 0]/asap7sc7p5t_*.v] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {all name outputs} [regexp -all -inline {module\s+(\w+)\s*\([^)]*\);\s*output\s+([\w\s,]+);} $text] {
    regsub {_R$} $name {} name
    dict set kit_outputs $name [regexp -all -inline {\w+} $outputs]
  }
}

# NETLIST READER
proc read_netlist {file} {
  global modules
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start 0
  while {[regexp -start $start -indices {module\s+(\S+)\s*\(} $text all name_range]} {
    set name [string range $text {*}$name_range]
    set head_end [string first ";" $text [lindex $all 1]]
    set finish [string first "endmodule" $text $head_end]
    set body [string range $text [expr {$head_end + 1}] [expr {$finish - 1}]]
    set start [expr {$finish + 9}]
    set ports {}
    set instances {}
    set assigns {}
    foreach statement [split $body ";"] {
      set statement [string trim $statement]
      if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction msb lsb port]} {
        if {$msb eq ""} {
          dict set ports $port [list $direction 1]
        } else {
          dict set ports $port [list $direction [expr {$msb - $lsb + 1}]]
        }
      } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
        lappend assigns $left $right
      } elseif {[regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance pins]} {
        if {$cell eq "wire"} continue
        set connections {}
        foreach {all pin nets} [regexp -all -inline {\.(\w+)\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $pins] {
          if {[string index $nets 0] eq "\{"} {
            set bits {}
            foreach bit [split [string range $nets 1 end-1] ","] {
              lappend bits [string trim $bit]
            }
          } else {
            set bits [list [string trim $nets]]
          }
          dict set connections $pin $bits
        }
        lappend instances [list $cell $instance $connections]
      }
    }
    dict set modules $name [dict create ports $ports instances $instances assigns $assigns]
  }
}


# Net drivers of a module: output pins of cells and blocks, input ports, and assigns
proc drivers_of {module} {
  global modules kit_outputs drivers
  if {[info exists drivers($module)]} {
    return
  }
  set map [dict create]
  dict for {port shape} [dict get $modules $module ports] {
    lassign $shape direction width
    if {$direction ne "input"} continue
    if {$width == 1} {
      dict lappend map $port [list port $port]
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        dict lappend map "$port\[$bit\]" [list port "$port\[$bit\]"]
      }
    }
  }
  foreach {left right} [dict get $modules $module assigns] {
    dict lappend map $left [list assign $right]
  }
  foreach instance [dict get $modules $module instances] {
    lassign $instance cell name connections
    regsub {_(R|L|SL|SRAM)$} $cell {} kind
    if {[dict exists $kit_outputs $kind]} {
      set outputs [dict get $kit_outputs $kind]
    } elseif {[dict exists $modules $cell]} {
      set outputs {}
      dict for {port shape} [dict get $modules $cell ports] {
        if {[lindex $shape 0] eq "output"} {
          lappend outputs $port
        }
      }
    } elseif {[string match fakeram* $cell]} {
      set outputs rd_out
    } else {
      error "no model for cell $cell of $name"
    }
    foreach pin $outputs {
      if {![dict exists $connections $pin]} continue
      set nets [dict get $connections $pin]
      set width [llength $nets]
      for {set index 0} {$index < $width} {incr index} {
        set bit [expr {$width - 1 - $index}]
        set label [expr {$width == 1 ? $pin : "$pin\[$bit\]"}]
        dict lappend map [lindex $nets $index] [list cell $cell $name $label $connections]
      }
    }
  }
  set drivers($module) $map
}

proc pin_net {connections pin bit} {
  set nets [dict get $connections $pin]
  return [lindex $nets [expr {[llength $nets] - 1 - $bit}]]
}

# Walk a chain from its scan output back to its scan input. Returns the scan flops in shift
# order from the output end, the inversions, and the input reached.
proc trace_chain {module net} {
  global drivers chains
  drivers_of $module
  set flops {}
  set inversions 0
  set visited [dict create]
  while 1 {
    if {[dict exists $visited $net]} {
      error "$module: scan path loops at $net"
    }
    dict set visited $net 1
    if {![dict exists $drivers($module) $net]} {
      error "$module: $net on the scan path has no driver"
    }
    set sources [dict get $drivers($module) $net]
    if {[llength $sources] > 1} {
      set names [lmap source $sources {expr {[lindex $source 0] eq "cell" ? "[lindex $source 2]/[lindex $source 3]" : [lindex $source 0]}}]
      error "$module: $net on the scan path has [llength $sources] drivers ([join $names {, }])"
    }
    set source [lindex $sources 0]
    switch [lindex $source 0] {
      port {
        return [list $flops $inversions [lindex $source 1]]
      }
      assign {
        set net [lindex $source 1]
        continue
      }
    }
    lassign $source - cell name pin connections
    if {[regexp {^(BUF|HB)} $cell]} {
      set net [pin_net $connections A 0]
    } elseif {[regexp {^INV} $cell]} {
      set net [pin_net $connections A 0]
      incr inversions
    } elseif {[regexp {^SDF} $cell] && $pin eq "QN"} {
      lappend flops $name
      incr inversions
      set net [pin_net $connections SI 0]
    } elseif {[regexp {^scan_out\[(\d+)\]$} $pin -> bit] && [dict exists $::modules $cell]} {
      if {![info exists chains($cell,$bit)]} {
        set chains($cell,$bit) [trace_chain $cell "scan_out\[$bit\]"]
      }
      lassign $chains($cell,$bit) inner_flops inner_inversions start
      if {![regexp {^scan_in\[(\d+)\]$} $start -> inner_bit]} {
        error "$cell: scan_out\[$bit\] starts at $start"
      }
      foreach flop $inner_flops {
        lappend flops "$name/$flop"
      }
      incr inversions $inner_inversions
      set net [pin_net $connections scan_in $inner_bit]
    } else {
      error "$module: scan path reaches $cell $name/$pin"
    }
  }
}


# Flops of a module and of the blocks in it, by hierarchical name
proc flops_of {module kind} {
  global modules
  set names {}
  foreach instance [dict get $modules $module instances] {
    lassign $instance cell name
    if {[dict exists $modules $cell]} {
      foreach flop [flops_of $cell $kind] {
        lappend names "$name/$flop"
      }
    } elseif {[regexp "^$kind" $cell]} {
      lappend names $name
    }
  }
  return $names
}

# CHECKS
lassign $argv kit top output
foreach file [lrange $argv 3 end] {
  read_netlist $file
}
if {![dict exists $modules $top] || ![dict exists $modules $top ports scan_out]} {
  puts "scan_shift_chains: no module $top with a scan_out port in the netlists"
  exit 1
}

set failures {}
set on_chain [dict create]
set table [open $output w]
set width [lindex [dict get $modules $top ports scan_out] 1]
for {set chain 0} {$chain < $width} {incr chain} {
  if {[catch {trace_chain $top "scan_out\[$chain\]"} result]} {
    lappend failures "chain $chain: $result"
    continue
  }
  lassign $result flops inversions start
  if {$start ne "scan_in\[$chain\]"} {
    lappend failures "chain $chain starts at $start"
  }
  foreach flop $flops {
    if {[dict exists $on_chain $flop]} {
      lappend failures "chain $chain: $flop is on chain [dict get $on_chain $flop] too"
    }
    dict set on_chain $flop $chain
  }
  puts $table "$chain [llength $flops] $inversions"
  puts "scan_shift_chains: chain $chain has [llength $flops] scan flops and $inversions inversions"
}
close $table

set scan_flops [flops_of $top SDF]
set missing [lmap flop $scan_flops {expr {[dict exists $on_chain $flop] ? [continue] : $flop}}]
if {[llength $missing] > 0} {
  lappend failures "[llength $missing] of [llength $scan_flops] scan flops on no chain ([join [lrange $missing 0 4] {, }])"
}
set plain [lsearch -all -inline -not [flops_of $top DFF] *u_sync*]
if {[llength $plain] > 0} {
  lappend failures "[llength $plain] flops without scan outside the synchronizers ([join [lrange $plain 0 4] {, }])"
}

foreach failure $failures {
  puts "scan_shift_chains: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "scan_shift_chains: [llength $scan_flops] scan flops on $width chains"
TCL

timeout 600 tclsh "$build/chains.tcl" "$kit" "$level" "$build/chains.txt" $netlists >"$build/chains.log" 2>&1
status=$?
grep -E 'scan_shift_chains: (chain [0-9]+ has|[0-9]+ scan flops on)' "$build/chains.log" | sed 's/^scan_shift_chains: //'
if [ $status -ne 0 ]; then
    grep -vE 'scan_shift_chains: (chain [0-9]+ has|[0-9]+ scan flops on)' "$build/chains.log" | head -n 20
    fail "chains cannot be traced (status $status, log $build/chains.log)"
fi
chains=$(wc -l <"$build/chains.txt")
flops=$(awk '{total += $2} END {print total}' "$build/chains.txt")
lengths=$(awk '{print $2}' "$build/chains.txt" | sort -n | sed -n '1p;$p' | paste -sd- -)

# BUILD
# Verilator is two-state, so a short or an open scan path shows as wrong bits, not as X.
models=$(ls "$build"/cells_*.v "$build/sequential.v" tb/models/*.v)
# shellcheck disable=SC2086
timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module scan_shift_tb -GTOP=$top -j "$threads" --Mdir "$build/obj" -o scan_shift \
    $models $netlists tb/scan_shift_tb.sv >"$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$build/obj/scan_shift" ]; then
    grep -E '%Error' "$build/build.log" | head -n 20
    fail "Verilator cannot build the bench (status $status, log $build/build.log)"
fi
built=$(date +%s)

# SHIFT
timeout 600 "$build/obj/scan_shift" +chains="$build/chains.txt" >"$build/run.log" 2>&1
status=$?
finished=$(date +%s)
grep -E 'came out as' "$build/run.log" | head -n 20
verdict=$(grep -E '^scan_shift_tb: (PASS|FAIL)' "$build/run.log" | tail -n 1)
timing="build $((built - start)) s, shift $((finished - built)) s"
if [ $status -ne 0 ]; then
    fail "simulation ended with status $status (log $build/run.log)"
fi
case $verdict in
    "scan_shift_tb: PASS "*)
        echo "scan_shift: PASS $level: $chains chains of $lengths flops, $flops scan flops, ${verdict#scan_shift_tb: PASS $chains chains, }, $timing" ;;
    "scan_shift_tb: FAIL "*)
        grep -E 'errors [1-9]' "$build/run.log" | sed 's/^scan_shift_tb: //'
        fail "${verdict#scan_shift_tb: FAIL } shift wrong bits, $timing (log $build/run.log)" ;;
    *)
        fail "no verdict in $build/run.log" ;;
esac
