#!/usr/bin/env bash
# Scan shift check
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/scan_shift.sh --db FILE [--trace-only] [--reuse] [--full-models] [--margin N] [--out DIR]
       scripts/scan_shift.sh --netlist FILE --chains FILE [--full-models] [--margin N] [--out DIR]
       scripts/scan_shift.sh --fault cut|swap|tie|db_open --from DIR [--out DIR]

With --db, traces the 12 scan chains in an OpenROAD database from scan_in to
scan_out, writes its netlist and simulates a shift of every chain in Icarus
Verilog with scan_en high, both resets inactive and both clocks at 10 ns.
Each scan_out must give the pseudo-random bits shifted into its scan_in after
exactly the traced length, inverted when the traced parity is odd. With
--netlist and --chains, simulates a given netlist against a given chain table.
With --fault, breaks a copy of the netlist (or, for db_open, of the database)
of a passing run in DIR and checks it, which must fail. Exits 1 on any wrong or
unknown bit, broken or missing chain, or anything that cannot be built or run.
--reuse skips a run whose database, script and bench have not changed since it
passed. --full-models simulates the functional logic as well, which is about
three times slower.
EOF
}

database=""
netlist=""
chains=""
fault=""
from=""
margin=100
trace_only=0
reuse=0
full_models=0
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --db) database="$2"; shift 2 ;;
    --netlist) netlist="$2"; shift 2 ;;
    --chains) chains="$2"; shift 2 ;;
    --fault) fault="$2"; shift 2 ;;
    --from) from="$2"; shift 2 ;;
    --margin) margin="$2"; shift 2 ;;
    --trace-only) trace_only=1; shift ;;
    --reuse) reuse=1; shift ;;
    --full-models) full_models=1; shift ;;
    --out) out="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) echo "scan_shift: unknown argument $1"; usage; exit 1 ;;
  esac
done

fail() {
  echo "scan_shift: FAIL $*"
  [ -n "$out" ] && [ -d "$out" ] && echo "FAIL $*" >"$out/verdict.txt"
  exit 1
}

bench=tests/scan/scan_tb.sv
models="tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v"
start=$SECONDS

# pick the mode
if [ -n "$fault" ]; then
  case "$fault" in
    cut|swap|tie|db_open) ;;
    *) echo "scan_shift: unknown fault $fault"; usage; exit 1 ;;
  esac
  [ -n "$from" ] || fail "--fault needs --from with a passing run"
  out=${out:-build/scan/fault_$fault}
elif [ -n "$database" ]; then
  out=${out:-build/scan/run}
elif [ -n "$netlist" ] && [ -n "$chains" ]; then
  out=${out:-build/scan/netlist}
else
  echo "scan_shift: give --db, --netlist with --chains, or --fault with --from"
  usage
  exit 1
fi
[[ "$margin" =~ ^[1-9][0-9]*$ ]] || fail "margin $margin is not a positive number"
mkdir -p "$out" || fail "cannot make $out"

# tools and sources
for tool in openroad iverilog vvp yosys python3 stdbuf timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in $bench $models flow/scripts/libraries.tcl; do
  [ -f "$file" ] || fail "$file not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the ASAP7 Liberty cannot be found"

# Stamp a passing database run with what it was built from, so that --reuse
# can skip it.
run_stamp() {
  { echo "$1 $margin $full_models"; stat -c '%s %Y' "$1"; sha256sum scripts/scan_shift.sh $bench $models; } | sha256sum | cut -c1-64
}

if [ -n "$database" ] && [ "$reuse" = 1 ] && [ -f "$database" ] && [ -f "$out/stamp.txt" ] \
   && [ "$(cat "$out/stamp.txt")" = "$(run_stamp "$database")" ] && grep -q '^PASS' "$out/verdict.txt" 2>/dev/null; then
  echo "scan_shift: $database passed in $out and has not changed since, so that run is reused"
  sed -n 's/^scan: chain/scan_shift: chain/p' "$out/sim.log"
  echo "scan_shift: PASS"
  exit 0
fi
rm -f "$out/stamp.txt" "$out/verdict.txt"

# break a copy of a passing run
if [ "$fault" = db_open ]; then
  grep -q '^PASS' "$from/verdict.txt" 2>/dev/null || fail "$from holds no passing run"
  source_db=$(cat "$from/database.txt" 2>/dev/null) || fail "$from/database.txt not found"
  [ -f "$source_db" ] || fail "database $source_db not found"
  victim=$(awk '$1 == 3 && $2 == 5 { print $3; exit }' "$from/flops.txt")
  [ -n "$victim" ] || fail "chain 3 has no flop at position 5 in $from/flops.txt"
  echo "scan_shift: fault db_open: disconnecting the SI of $victim (chain 3, flop 5) in a copy of $source_db"
  cat >"$out/break.tcl" <<'EOF'
read_db $::env(SCAN_SOURCE)
set inst [[ord::get_db_block] findInst $::env(SCAN_VICTIM)]
if {$inst eq "NULL"} {
  error "instance $::env(SCAN_VICTIM) not found"
}
[$inst findITerm SI] disconnect
write_db $::env(SCAN_BROKEN)
EOF
  SCAN_SOURCE="$source_db" SCAN_VICTIM="$victim" SCAN_BROKEN="$out/broken.odb" \
    openroad -exit -no_init -threads 2 -log "$out/break.log" "$out/break.tcl" >/dev/null 2>&1 \
    || { tail -5 "$out/break.log"; fail "could not break the database"; }
  database=$out/broken.odb
elif [ -n "$fault" ]; then
  grep -q '^PASS' "$from/verdict.txt" 2>/dev/null || fail "$from holds no passing run"
  for file in dms.v chains.txt flops.txt; do
    [ -f "$from/$file" ] || fail "$from/$file not found"
  done
  python3 - "$fault" "$from" "$out" <<'EOF' || fail "could not break the netlist"
import re
import sys

fault, source, out = sys.argv[1:]
text = open(f"{source}/dms.v").read()
flops = {}
for line in open(f"{source}/flops.txt"):
    chain, position, name = line.split()
    flops.setdefault(int(chain), []).append(name)


# Find a flop's SI connection, under its plain or escaped name. The
# database escapes brackets in names, and Verilog escapes the whole name.
def si_span(name):
    name = re.sub(r"\\(.)", r"\1", name)
    for written in ("\\" + name + " ", name):
        match = re.search(r"(?m)^\s*\S+\s+" + re.escape(written) + r"\s*\(", text)
        if match:
            end = text.index(");", match.end())
            si = re.compile(r"\.SI\(\s*(\\\S+ |[^\s()]+)\s*\)").search(text, match.end(), end)
            if si:
                return si.start(1), si.end(1)
    sys.exit(f"scan_shift: no SI connection found for {name}")


def replace(spans):
    global text
    for (begin, end), net in sorted(spans, reverse=True):
        text = text[:begin] + net + text[end:]


# apply the fault
if fault == "cut":
    victim = flops[2][len(flops[2]) // 2]
    text = re.sub(r"(module dms\b[^;]*;)", r"\1\n  wire scan_fault_open;", text, count=1)
    replace([(si_span(victim), "scan_fault_open")])
    print(f"scan_shift: fault cut: SI of {victim} (chain 2, flop {len(flops[2]) // 2}) left open")
elif fault == "swap":
    first, second = si_span(flops[5][0]), si_span(flops[6][0])
    replace([(first, text[second[0]:second[1]]), (second, text[first[0]:first[1]])])
    print(f"scan_shift: fault swap: SI of {flops[5][0]} (chain 5, head) and {flops[6][0]} (chain 6, head) exchanged")
elif fault == "tie":
    victim = flops[11][len(flops[11]) // 3]
    replace([(si_span(victim), "1'b0")])
    print(f"scan_shift: fault tie: SI of {victim} (chain 11, flop {len(flops[11]) // 3}) tied low")
open(f"{out}/dms.v", "w").write(text)
EOF
  netlist=$out/dms.v
  chains=$from/chains.txt
  cp "$from/stubs.v" "$out/stubs.v" 2>/dev/null || : >"$out/stubs.v"
fi

# trace the chains and write the netlist
if [ -n "$database" ]; then
  [ -f "$database" ] || fail "database $database not found"
  echo "$database" >"$out/database.txt"
  echo "scan_shift: tracing the chains of $database and writing its netlist, log $out/trace.log"
  cat >"$out/trace.tcl" <<'EOF'
# Scan chain trace

source flow/scripts/libraries.tcl
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

# Classify a master by its pins: flop (scan flop with SI), gate (clock gate),
# buffer or inverter (one input, output function A or !A), or other.
proc kind {master} {
  global kinds
  set name [$master getName]
  if {[info exists kinds($name)]} {
    return $kinds($name)
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  set kind other
  if {[$master isBlock]} {
    set kind macro
  } elseif {[llength $inputs] == 0 && [llength $outputs] == 0} {
    set kind physical
  } elseif {"SI" in $inputs && "SE" in $inputs && "CLK" in $inputs} {
    set kind flop
  } elseif {"GCLK" in $outputs && "CLK" in $inputs} {
    set kind gate
  } elseif {"CLK" in $inputs} {
    set kind register
  } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set cell [lindex [get_lib_cells -quiet $name] 0]
    if {$cell ne ""} {
      set function [[$cell find_liberty_port [lindex $outputs 0]] function]
      if {$function eq [lindex $inputs 0]} {
        set kind buffer
      } elseif {$function eq "!$inputs"} {
        set kind inverter
      }
    }
  }
  set kinds($name) $kind
  return $kind
}

# Follow a clock net back through buffers, inverters and clock gates to its
# port, as {port inversions}.
proc clock_source {net} {
  global sources
  if {[info exists sources($net)]} {
    return $sources($net)
  }
  set source [list "" 0]
  foreach bterm [$net getBTerms] {
    set source [list [$bterm getName] 0]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [kind [$inst getMaster]]
    set input ""
    if {$kind in {buffer inverter}} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
        }
      }
    } elseif {$kind eq "gate"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      set source [list "driver [$inst getName]" 0]
    } else {
      lassign [clock_source [$input getNet]] port inversions
      set source [list $port [expr {$inversions + ($kind eq "inverter")}]]
    }
  }
  set sources($net) $source
  return $source
}

# Find the scan inputs and scan_out ports that a net reaches through buffers
# and inverters, as {kind name inversions}.
proc scan_loads {net} {
  set found {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind [$inst getMaster]]
      if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop [$inst getName] $inversions]
      } elseif {$kind in {buffer inverter}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$inversions + ($kind eq "inverter")}]
          }
        }
      }
    }
  }
  return $found
}

# count the flops
set flop_count 0
set problems {}
foreach inst [$block getInsts] {
  set kind [kind [$inst getMaster]]
  if {$kind eq "flop"} {
    incr flop_count
  } elseif {$kind eq "register"} {
    lappend problems "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
  }
}
puts "scan_trace: $flop_count scan flops in [$block getName]"

# walk each chain from its scan_in
set table [open $out/chains.txt w]
set listing [open $out/flops.txt w]
puts $table "# chain clock length parity falling head tail"
set visited {}
for {set chain 0} {$chain < 12} {incr chain} {
  set clock [expr {$chain < 10 ? "clk_pix" : "clk_cfg"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "chain $chain has no scan_in\[$chain\] port or net"
    continue
  }
  set net [$port getNet]
  set names {}
  set inversions 0
  set falling 0
  set complete 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      lappend problems "chain $chain breaks after [llength $names] flops, at [$net getName]"
      break
    }
    if {[llength $loads] > 1} {
      lappend problems "chain $chain forks after [llength $names] flops, into [lmap load $loads {lindex $load 1}]"
      break
    }
    lassign [lindex $loads 0] kind name steps
    incr inversions $steps
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends on $name after [llength $names] flops"
      } else {
        set complete 1
      }
      break
    }
    if {[dict exists $visited $name]} {
      lappend problems "chain $chain reaches $name again, already in chain [dict get $visited $name]"
      break
    }
    dict set visited $name $chain
    set inst [$block findInst $name]
    lassign [clock_source [[$inst findITerm CLK] getNet]] source clock_inversions
    if {$source ne $clock} {
      lappend problems "chain $chain holds $name, clocked from '$source' instead of $clock"
    }
    set falls [expr {([string match SDFL* [[$inst getMaster] getName]] + $clock_inversions) % 2}]
    if {$falls && $falling != [llength $names]} {
      lappend problems "chain $chain has the falling-edge flop $name behind a rising-edge one"
    }
    incr falling $falls
    puts $listing "$chain [llength $names] $name"
    lappend names $name
    set output [$inst findITerm QN]
    if {$output ne "NULL"} {
      incr inversions
    } else {
      set output [$inst findITerm Q]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend problems "chain $chain stops at $name, whose output drives no net"
      break
    }
    set net [$output getNet]
  }
  if {$complete && [llength $names] == 0} {
    lappend problems "chain $chain holds no flop"
    set complete 0
  }
  if {$complete} {
    puts $table [format "%d %s %d %s %d %s %s" $chain $clock [llength $names] \
      [expr {$inversions % 2 ? "odd" : "even"}] $falling [lindex $names 0] [lindex $names end]]
  }
}
close $listing
close $table
if {[dict size $visited] != $flop_count} {
  lappend problems "the chains hold [dict size $visited] of $flop_count scan flops"
}

# write the netlist without taps and fill
# Masters without signal pins are left out of the netlist; any that write_verilog
# keeps gets an empty module.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[kind $master] eq "physical" && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/dms.v
set stubs [open $out/stubs.v w]
foreach name $physical {
  puts $stubs "module $name;\nendmodule"
}
close $stubs

foreach problem $problems {
  puts "scan_trace: ERROR $problem"
}
puts "scan_trace: [llength $problems] problems"
EOF
  SCAN_DB="$database" SCAN_OUT="$out" openroad -exit -no_init -threads 2 -log "$out/trace.log" "$out/trace.tcl" \
    >/dev/null 2>&1
  status=$?
  sed -n 's/^scan_trace: /scan_shift: /p' "$out/trace.log"
  [ "$status" -eq 0 ] || { tail -5 "$out/trace.log"; fail "the trace did not run (exit $status)"; }
  grep -q '^scan_trace: 0 problems' "$out/trace.log" || fail "the chains of $database are broken"
  netlist=$out/dms.v
  chains=$out/chains.txt
fi

# read the chain table
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f "$chains" ] || fail "chain table $chains not found"
stubs=$(dirname "$netlist")/stubs.v
if [ ! -f "$stubs" ]; then
  stubs=$out/stubs.v
  : >"$stubs"
fi
echo "scan_shift: chain table $chains"
printf "scan_shift:   %-5s %-7s %6s %6s %7s  %s\n" chain clock length parity falling "head / tail"
python3 - "$chains" "$out/chains.hex" <<'EOF' || fail "chain table $chains is incomplete or unreadable"
import sys

source, target = sys.argv[1:]
rows = {}
for line in open(source):
    if line.startswith("#") or not line.strip():
        continue
    chain, clock, length, parity, falling, head, tail = line.split()
    if clock not in ("clk_pix", "clk_cfg") or parity not in ("odd", "even") or int(length) < 1:
        sys.exit(f"scan_shift: unreadable line in {source}: {line.strip()}")
    rows[int(chain)] = (clock, int(length), parity, falling, head, tail)
    print(f"scan_shift:   {chain:<5} {clock:<7} {length:>6} {parity:>6} {falling:>7}  {head} / {tail}")
missing = [chain for chain in range(12) if chain not in rows]
if missing:
    sys.exit(f"scan_shift: chains {' '.join(map(str, missing))} missing from {source}")
with open(target, "w") as words:
    for chain in range(12):
        clock, length, parity, *_ = rows[chain]
        words.write(f"{length:x} {int(parity == 'odd'):x} {int(clock == 'clk_cfg'):x}\n")
EOF
if [ "$trace_only" = 1 ]; then
  echo "scan_shift: trace only, no simulation, $((SECONDS - start)) s"
  exit 0
fi

# make cell models from the Liberty functions
# ICGx2_ASAP7_75t_L has a state table, which read_liberty skips, so the
# project's own model stands in for it. The models are shared by every run.
models_dir=build/scan/cells
if [ ! -s "$models_dir/cells_scan.v" ] || [ scripts/scan_shift.sh -nt "$models_dir/cells_scan.v" ]; then
  mkdir -p $models_dir
  lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
  : >$models_dir/cells.ys
  for vt in LVT RVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
      [ -f "$lib_dir/asap7sc7p5t_$group" ] || fail "Liberty $lib_dir/asap7sc7p5t_$group not found"
      echo "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group" >>$models_dir/cells.ys
    done
  done
  echo "write_verilog -noattr $models_dir/cells.v" >>$models_dir/cells.ys
  yosys -q -l $models_dir/cells.log $models_dir/cells.ys >/dev/null 2>&1 \
    || { tail -5 $models_dir/cells.log; fail "read_liberty could not make the cell models"; }

  # Drive X from every combinational cell with more than one input. The
  # random bits in the flops otherwise toggle the whole functional logic
  # every cycle, which made the simulation three times slower. Shifting needs
  # only buffers, inverters, flops and clock gates, and an X that reaches a
  # chain shows up on scan_out, so the short form can fail a good chain but
  # not pass a broken one. --full-models keeps the whole logic.
  python3 - $models_dir/cells.v $models_dir/cells_scan.v <<'PYTHON' || fail "could not make the short cell models"
import re
import sys

source, target = sys.argv[1:]
kept = blanked = 0
with open(target + ".new", "w") as short:
    for module in re.findall(r"(?ms)^module .*?^endmodule\n", open(source).read()):
        inputs = re.findall(r"(?m)^\s*input (\w+);", module)
        outputs = re.findall(r"(?m)^\s*output (\w+);", module)
        if "always" in module or len(inputs) <= 1:
            short.write(module + "\n")
            kept += 1
            continue
        header = module.split("\n", 1)[0]
        ports = "".join(f"  input {name};\n" for name in inputs) + "".join(f"  output {name};\n" for name in outputs)
        drives = "".join(f"  assign {name} = 1'bx;\n" for name in outputs)
        short.write(f"{header}\n{ports}{drives}endmodule\n\n")
        blanked += 1
print(f"scan_shift: {kept + blanked} cell models made from the Liberty, {blanked} of them driving X for the short form")
PYTHON
  mv $models_dir/cells_scan.v.new $models_dir/cells_scan.v
fi
cells=$models_dir/cells_scan.v
[ "$full_models" = 1 ] && cells=$models_dir/cells.v
echo "scan_shift: cell models $cells"

# compile the bench
echo "scan_shift: compiling $bench with $netlist, $((SECONDS - start)) s"
timeout 600 iverilog -g2012 -o "$out/sim.vvp" -s scan_tb $bench "$netlist" "$stubs" $cells $models \
  >"$out/compile.log" 2>&1 \
  || { grep -m 10 -iE "error|unknown module" "$out/compile.log" | sed 's/^/  /'; fail "Icarus could not compile the bench"; }
echo "scan_shift: compiled in $((SECONDS - start)) s"

# shift every chain at once
echo "scan_shift: simulating, log $out/sim.log"
timeout 1200 stdbuf -oL vvp -n "$out/sim.vvp" +chains="$out/chains.hex" +margin="$margin" 2>&1 \
  | tee "$out/sim.log" | sed -u -n -e 's/^scan: /scan_shift: /p' -e 's/^ERROR/scan_shift: ERROR/p'
status=${PIPESTATUS[0]}
echo "scan_shift: simulation ended with exit $status after $((SECONDS - start)) s"

# verdict
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$out/sim.log" | tail -1)
passing=$(grep -cE '^scan: chain +[0-9]+ .*: PASS' "$out/sim.log")
wrong=$(sed -n -E 's/^scan: chain +([0-9]+) .*FAIL, ([0-9]+) of.*/\1 \2/p' "$out/sim.log" | awk '$2 > 0 { printf "%s%s", sep, $1; sep = " " }')
unknown=$(sed -n -E 's/^scan: chain +([0-9]+) .*FAIL, .* and ([0-9]+) unknown.*/\1 \2/p' "$out/sim.log" | awk '$2 > 0 { printf "%s%s", sep, $1; sep = " " }')
if [ "$status" -ne 0 ] || [ -z "$verdict" ]; then
  fail "the simulation did not finish (exit $status, ${verdict:-no verdict})"
fi
if [ "$verdict" != "SCAN PASS" ] || [ "$passing" -ne 12 ]; then
  fail "$passing of 12 chains shift, wrong bits in chains ${wrong:-none}, unknown bits in chains ${unknown:-none}"
fi
echo "PASS $passing chains" >"$out/verdict.txt"
[ -n "$database" ] && run_stamp "$database" >"$out/stamp.txt"
echo "scan_shift: 12 of 12 chains shift, $((SECONDS - start)) s"
echo "scan_shift: PASS"
