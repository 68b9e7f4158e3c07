#!/usr/bin/env python3
# Clock tree report

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODES = {"func": "constraints/cre_func.sdc", "shift": "constraints/cre_shift.sdc"}
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
FIELDS = {"clock", "period", "sinks", "insertion", "insertion_pin", "earliest_pin", "skew", "slew", "slew_pin",
          "tree_slew", "tree_slew_pin", "tree_pins", "slew_limit", "over_limit", "mean", "spread", "spread_pin",
          "port_registers", "spares"}

SESSION = r"""
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set code $::env(CHECK_CORNER)

# Load the database and one corner
read_db $::env(CHECK_DB)
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
    if {[llength $files] != 1} { error "expected one $group $vt $code Liberty file, found [llength $files]" }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} { dict set masters [[$inst getMaster] getName] 1 }
}
foreach master [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$master]]} { error "no Liberty cell for $master" }
}

# Annotate parasitics: given, extracted from the wires, or estimated from placement as the flow does
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "NOTE parasitics read from $::env(CHECK_SPEF)"
} elseif {$routed} {
  # Extraction fills the database, not the timer, so the parasitics go through a SPEF file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(CHECK_WORK)/extracted_$::env(CHECK_MODE)_$code.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "NOTE parasitics extracted from the routed wires"
} else {
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "NOTE parasitics estimated from placement, clock wires as M5"
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# The clock-path slew limit that the mode's constraints set
if {![info exists ::clock_slew_limit] || ![string is double -strict $::clock_slew_limit]} {
  error "$::env(CHECK_SDC) sets no clock_slew_limit for set_max_transition -clock_path"
}

# Trace each clock from its port through repeaters and clock gates, counting inversions
proc trace {net inverted} {
  global sinks tree_pins gates
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      lappend tree_pins $name "[$inst getName]/Y"
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { trace $output [expr {$inverted ^ [regexp {^(INV|CKINV)} [$master getName]]}] }
    } elseif {[string match ICG* [$master getName]]} {
      if {$inverted} { error "clock gate $name receives an inverted clock" }
      lappend tree_pins $name "[$inst getName]/GCLK"
      lappend gates $inst
      trace [[$inst findITerm GCLK] getNet] 0
    } else {
      if {$inverted} { error "clock pin $name receives an inverted clock" }
      lappend sinks $name
    }
  }
}

set traced {}
set owner {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { error "$clock_name has [llength $sources] sources" }
  set port [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$port eq "NULL"} { error "$clock_name starts at no port" }
  set sinks {}
  set tree_pins {}
  set gates {}
  trace [$port getNet] 0

  # Collect spare cells that the tree reaches as sinks, repeaters or clock gates
  # A spare that a metal-only fix names as used is a register of the tree like any other
  set spares {}
  set used {}
  foreach pin [concat $sinks $tree_pins] {
    if {[regexp {^(spare_g[0-9][0-9]_[^/]+)/[^/]+$} $pin -> spare]} {
      if {$spare in $::env(CHECK_USED_SPARES)} {
        dict set used $spare 1
      } else {
        dict set spares $spare 1
      }
    }
  }
  if {[dict size $spares]} {
    puts "NOTE [dict size $spares] spare cells on the $clock_name tree ([join [lrange [dict keys $spares] 0 4] {, }])"
  }
  if {[dict size $used]} {
    puts "NOTE [dict size $used] used spare cells on the $clock_name tree ([join [dict keys $used] {, }])"
  }
  dict set traced $clock_name [list $sinks $tree_pins $gates [get_property $clock period] [dict size $spares]]
  foreach sink $sinks { dict set owner $sink $clock_name }
}

# Tell whether a tie cell drives the net of a pin
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Every register clock pin must be reached from a clock port
set registers {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  # Skip a spare flop whose clock pin is still on its tie net, because it belongs to no tree
  if {![dict exists $owner $name] && [regexp {^spare_g[0-9][0-9]_} [[$iterm getInst] getName]] && [tied $iterm]} continue
  dict set registers $name 1
  if {![dict exists $owner $name]} { error "register clock pin $name is reached from no clock port" }
}
set others {}
dict for {sink clock_name} $owner {
  if {![dict exists $registers $sink]} { lappend others $sink }
}
puts "NOTE [dict size $registers] register clock pins[expr {[llength $others] ? ", and [llength $others] other pins on the tree ([join [lrange $others 0 4] {, }])" : ""}]"

# Input port that drives a net through repeaters, or nothing
proc port_behind {net} {
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc late {name} { return [get_property [get_pins $name] arrival_max_rise] }
proc early {name} { return [get_property [get_pins $name] arrival_min_rise] }
proc clocked {value} { return [expr {[string is double -strict $value] && abs($value) < 1e9}] }

# Lift case analysis from the enables of clock gates that pass no rising edge, because
# OpenSTA stops the rising edge at a clock gate whose enable is held at 1.
set stopped {}
set lifted {}
dict for {clock_name entry} $traced {
  foreach sink [lindex $entry 0] {
    if {![clocked [late $sink]]} { lappend stopped $sink }
  }
}
if {[llength $stopped]} {
  dict for {clock_name entry} $traced {
    foreach gate [lindex $entry 2] {
      if {[clocked [late "[$gate getName]/CLK"]] && ![clocked [get_property [get_pins "[$gate getName]/GCLK"] arrival_max_rise]]} {
        foreach pin {ENA SE} {
          set port [port_behind [[$gate findITerm $pin] getNet]]
          if {$port ne ""} { dict set lifted $port 1 }
        }
      }
    }
  }
  foreach port [dict keys $lifted] { catch {unset_case_analysis [get_ports $port]} }
  puts "NOTE [llength $stopped] clock pins get no rising edge through gates held open; case analysis lifted from [join [dict keys $lifted] {, }]"
}

# Registers on paths from input ports and to output ports, clocks and ports held constant aside
set clock_ports {}
foreach clock [all_clocks] { foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 } }
set at_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name] || [dict exists $lifted $name]} continue
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $end is_port]} continue
    set iterm [sta::sta_to_db_pin $end]
    set clock_pin [[$iterm getInst] findITerm CLK]
    if {$clock_pin ne "NULL"} { dict set at_ports "[[$iterm getInst] getName]/CLK" 1 }
  }
}
foreach port [all_outputs] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set iterm [sta::sta_to_db_pin $start]
    if {[[$iterm getMTerm] getName] eq "CLK"} { dict set at_ports "[[$iterm getInst] getName]/CLK" 1 }
  }
}

# Measure each clock
dict for {clock_name entry} $traced {
  lassign $entry sinks tree_pins gates period spares
  set insertion ""
  set first ""
  set slew ""
  foreach sink $sinks {
    set value [late $sink]
    if {![clocked $value]} { error "$sink has no clock arrival" }
    if {$insertion eq "" || $value > [lindex $insertion 0]} { set insertion [list $value $sink] }
    if {$first eq "" || $value < [lindex $first 0]} { set first [list $value $sink] }
    set value [get_property [get_pins $sink] slew_max]
    if {$slew eq "" || $value > [lindex $slew 0]} { set slew [list $value $sink] }
  }
  # Every pin of the tree, the clock port, repeaters, clock gates and sinks, against the clock-path limit
  set tree_slew [list 0 -]
  set over {}
  set port_name [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
  set all_pins [concat $tree_pins $sinks]
  foreach pin [concat [list $port_name] $all_pins] {
    set object [expr {$pin eq $port_name ? [get_ports $pin] : [get_pins $pin]}]
    set value [get_property $object slew_max]
    if {![string is double -strict $value]} { error "$pin has no slew" }
    if {$value > [lindex $tree_slew 0]} { set tree_slew [list $value $pin] }
    if {$value > $::clock_slew_limit} { lappend over [list $value $pin] }
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    puts [format "OVER clock=%s slew=%.1f pin=%s" $clock_name {*}$item]
  }

  # Spread of port registers around the mean of all registers, each taken midway between early and late
  set middles {}
  foreach sink $sinks {
    if {[string match */CLK $sink]} { dict set middles $sink [expr {([early $sink] + [late $sink]) / 2}] }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $middles]] / [dict size $middles]}]
  set spread [list 0 -]
  set counted 0
  dict for {sink middle} $middles {
    if {![dict exists $at_ports $sink]} continue
    incr counted
    set off [expr {abs($middle - $mean)}]
    if {$off > [lindex $spread 0]} { set spread [list $off $sink] }
  }
  puts [format "FIGURE clock=%s period=%.1f sinks=%d gates=%d insertion=%.1f insertion_pin=%s earliest=%.1f earliest_pin=%s skew=%.1f slew=%.1f slew_pin=%s tree_slew=%.1f tree_slew_pin=%s tree_pins=%d slew_limit=%.1f over_limit=%d mean=%.1f spread=%.1f spread_pin=%s port_registers=%d spares=%d" \
    $clock_name $period [llength $sinks] [llength $gates] {*}$insertion {*}$first \
    [expr {[lindex $insertion 0] - [lindex $first 0]}] {*}$slew {*}$tree_slew [expr {[llength $all_pins] + 1}] \
    $::clock_slew_limit [llength $over] $mean {*}$spread $counted $spares]
}
puts "DONE"
"""


def run_session(database, mode, corner, spef, workdir, timeout, used):
    script = workdir / "session.tcl"
    env = dict(os.environ, CHECK_DB=str(database), CHECK_SDC=MODES[mode], CHECK_CORNER=CORNERS[corner],
               CHECK_MODE=mode, CHECK_WORK=str(workdir.resolve()), CHECK_USED_SPARES=" ".join(used),
               CHECK_SPEF=spef.replace("{corner}", corner) if spef else "")
    log = workdir / f"{mode}_{corner}.log"
    try:
        result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], cwd=ROOT, env=env,
                                capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        return mode, corner, None, "openroad is not on the path"
    except subprocess.TimeoutExpired:
        return mode, corner, None, f"timed out after {timeout} s"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "DONE" not in result.stdout.split():
        tail = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()][-3:]
        return mode, corner, None, f"session failed (exit {result.returncode}): {' | '.join(tail)}; log {log}"
    figures = {}
    notes = []
    for line in result.stdout.splitlines():
        if line.startswith("FIGURE "):
            fields = [field.split("=", 1) for field in line.split()[1:]]
            values = dict(field for field in fields if len(field) == 2)
            if len(values) != len(fields) or not FIELDS <= values.keys():
                return mode, corner, None, f"cannot parse '{line}'; log {log}"
            figures[values["clock"]] = values
        elif line.startswith("NOTE "):
            notes.append(line[5:])
        elif line.startswith("OVER "):
            notes.append(line)
    return mode, corner, (figures, notes), None


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew, clock-path slew at every pin of the tree, port-register spread and spare cells on the tree at every mode and corner")
    parser.add_argument("database", nargs="?", default="build/cre/db/4_cts.odb")
    parser.add_argument("--spef", help="parasitics to read, with {corner} for the corner name")
    parser.add_argument("--report", default="build/cre/reports/check_clocks.rpt")
    parser.add_argument("--insertion", type=float, default=350.0, help="largest insertion delay, ps")
    parser.add_argument("--skew", type=float, default=80.0, help="largest skew, ps")
    parser.add_argument("--slew", type=float, default=60.0, help="largest clock-pin slew at the typical corner, ps")
    parser.add_argument("--spread-share", type=float, default=0.05, help="largest port-register offset from the mean, as a share of the period")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--used-spares", help="connection plan of a metal-only fix, whose flop may sit on a tree")
    args = parser.parse_args()

    # Read the spares that a metal-only fix takes into use
    used = []
    if args.used_spares:
        plan = ROOT / args.used_spares
        if not plan.exists():
            sys.exit(f"FAIL: missing spare plan {plan}")
        for line in plan.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] in ("flop", "gate"):
                used.append(fields[-1].strip())
        used = sorted(name for name in set(used) if name.startswith("spare_g"))
        if not used:
            sys.exit(f"FAIL: {plan} names no spare cell")
        print(f"Spares in use by the fix: {' '.join(used)}", flush=True)

    database = (ROOT / args.database).resolve()
    if not database.exists():
        sys.exit(f"FAIL: missing database {database}")
    print(f"Clock report on {args.database}", flush=True)

    # Time each mode and corner in a session of its own, keeping the logs beside the report
    failures = []
    results = {}
    report = ROOT / args.report
    workdir = report.with_name(report.stem + "_logs")
    workdir.mkdir(parents=True, exist_ok=True)
    (workdir / "session.tcl").write_text(SESSION)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = []
        for mode in MODES:
            for corner in CORNERS:
                print(f"timing {mode} at {corner}", flush=True)
                jobs.append(pool.submit(run_session, database, mode, corner, args.spef, workdir, args.timeout, used))
        for job in concurrent.futures.as_completed(jobs):
            mode, corner, result, error = job.result()
            if error:
                print(f"FAIL {mode} {corner}: {error}", flush=True)
                failures.append(f"{mode} {corner}: {error}")
            else:
                print(f"done {mode} {corner}", flush=True)
                results[mode, corner] = result

    lines = [f"{'mode':6} {'corner':6} {'clock':5} {'sinks':>6} {'insert ps':>9} {'skew ps':>8} {'slew ps':>8} "
             f"{'tree slew':>9} {'limit':>6} {'over':>5} {'mean ps':>8} {'spread ps':>9} {'limit':>6} {'port regs':>9}"]
    details = []
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in results:
                continue
            figures, notes = results[mode, corner]
            details += [f"{mode} {corner}: {note}" for note in notes]
            for clock in ("clk", "hclk"):
                if clock not in figures:
                    print(f"FAIL {mode} {corner}: no figures for {clock}", flush=True)
                    failures.append(f"{mode} {corner} {clock}")
                    continue
                value = figures[clock]
                number = {key: float(value[key]) for key in ("period", "insertion", "skew", "slew", "tree_slew", "slew_limit", "mean", "spread")}
                spread_limit = max(args.spread_share * number["period"], 30.0)
                lines.append(f"{mode:6} {corner:6} {clock:5} {value['sinks']:>6} {number['insertion']:9.1f} {number['skew']:8.1f} "
                             f"{number['slew']:8.1f} {number['tree_slew']:9.1f} {number['slew_limit']:6.1f} {value['over_limit']:>5} {number['mean']:8.1f} {number['spread']:9.1f} "
                             f"{spread_limit:6.1f} {value['port_registers']:>9}")
                details.append(f"{mode} {corner} {clock}: latest {value['insertion_pin']}, earliest {value['earliest_pin']}, "
                               f"slowest edge {value['slew_pin']}, slowest tree pin {value['tree_slew_pin']}, furthest port register {value['spread_pin']}")
                checks = [("insertion", number["insertion"], args.insertion),
                          ("skew", number["skew"], args.skew),
                          ("port-register spread", number["spread"], spread_limit),
                          ("clock-path slew", number["tree_slew"], number["slew_limit"])]
                if int(value["over_limit"]) and number["tree_slew"] <= number["slew_limit"]:
                    failures.append(f"{mode} {corner} {clock} {value['over_limit']} pins over the clock-path slew limit")
                if corner == "tt":
                    checks.append(("clock-pin slew", number["slew"], args.slew))
                for name, figure, limit in checks:
                    if figure > limit:
                        failures.append(f"{mode} {corner} {clock} {name} {figure:.1f} ps over {limit:.1f} ps")

    # Count spare cells on either tree in each mode
    spare_lines = []
    for mode in MODES:
        counts = [sum(int(figures[clock]["spares"]) for clock in figures)
                  for (run_mode, corner), (figures, notes) in results.items() if run_mode == mode]
        if not counts:
            continue
        spare_lines.append(f"{mode}: spare cells on a clock tree: {max(counts)}")
        if max(counts):
            failures.append(f"{mode} {max(counts)} spare cells on a clock tree")

    text = "\n".join([f"Clock report on {args.database}", ""] + lines + [""] + spare_lines + [""] + details + [""] +
                     [f"FAIL {failure}" for failure in failures])
    print(text, flush=True)
    report.write_text(text + "\n")
    if failures:
        print(f"FAIL: {len(failures)} problems, report in {args.report}", flush=True)
        sys.exit(1)
    print(f"PASS: insertion, skew, the slew of every tree pin and port-register spread within limits at every mode and corner, "
          f"no {'unused ' if used else ''}spare cell on a clock tree, report in {args.report}", flush=True)


if __name__ == "__main__":
    main()
