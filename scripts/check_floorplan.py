#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

# Targets of each level
LEVELS = {
    "stm_port": {
        "utilization": 58.0,
        "utilization_keys": ["PORT_UTILIZATION"],
        "growth_key": "PORT_GROWTH",
        "measure_utilization": True,
        "aspect": 2.0,
        "aspect_keys": ["PORT_ASPECT"],
        "max_layer": "M5",
        "supply_layer": "M5",
        "chains": 2,
        "sides": [
            ("west", r"^(axi_.*|clk_clus|clus_rst_n)$"),
            ("east", r"^(clk_fab|fab_rst_n|pkt_.*|drop_.*|fifo_busy.*|trig_match.*|ts_value.*"
                     r"|cfg_.*|flush_.*)$"),
            ("east|south", r"^scan_.*$"),
        ],
        "macros": None,
    },
    "kunzum_stm": {
        "utilization": 52.0,
        "utilization_keys": ["TOP_UTILIZATION", "CORE_UTILIZATION"],
        "growth_key": "TOP_GROWTH",
        "measure_utilization": False,
        "aspect": 2.0 / 3.0,
        "aspect_keys": ["TOP_ASPECT"],
        "max_layer": "M7",
        "supply_layer": None,
        "chains": 8,
        "sides": [
            ("west", r"^(axi[0-3]_.*|clk_clus[0-3]|clus_rst_n[0-3])$"),
            ("north", r"^(apb_.*|clk_apb|ts_value.*|clk_fab|fab_rst_n)$"),
            ("east", r"^(atb_.*|trig_out.*)$"),
            ("south", r"^(scan_.*)$"),
        ],
        "macros": {
            "fakeregfile_128x64": {"orients": {"R0", "MY", "MX", "R180"}, "keepout": 1.0},
            "stm_port": {"orients": {"R0"}, "keepout": 0.0},
        },
    },
}

# The partition is checked at global placement and the top on its final
# database, whose utilization make top-measure judges, since the top's
# outline grows the cells but not the SRAMs and its rows are filled.
#
# The outline is sized before placement from the synthesized area and an
# allowance for what repair and the clock trees add later (PORT_GROWTH), so
# the placed design stands at the target divided by that allowance. Placement
# repair moves the area by a few percent either way, so utilization may stand
# 2 points off that figure.
UTILIZATION_TOLERANCE = 2.0

# The height is snapped to 2.16 um and the width keeps the area, which moves
# the ratio by up to 4% on a 58 um partition.
ASPECT_TOLERANCE = 0.05

DUMP = r"""
set out [open $::env(CHECK_DUMP) w]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %.4f [expr {double($value) / $::dbu}]] }
set ::dbu $dbu

set die [$block getDieArea]
set core [$block getCoreArea]
proc record {args} { puts $::out [join $args \t] }
set ::out $out
record die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]
record core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      record unpowered [$inst getName] [[$iterm getMTerm] getName]
    }
  }
  record inst [$inst getName] [$master getName] [$master getType] [$inst getOrient] \
    [$inst getPlacementStatus] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      record pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }
  }
}

proc is_repeater {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }

proc driver_of {net} {
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [list pin $iterm] } }
  return {}
}

# The clock port behind a clock pin, through gates, buffers and the tree
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {![llength $driver]} { return undriven }
    lassign $driver kind object
    if {$kind eq "port"} { return $object }
    set inst [$object getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net NULL
      foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
    } else {
      return [$inst getName]
    }
  }
  return unknown
}

# Loads of a net that continue a chain, through repeaters
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      lappend found [list block $inst $bit]
    } elseif {[string match SDF* $name] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $name] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[chain_loads [$out getNet]] }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# The port or instance behind a net, through repeaters
proc source_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {![llength $driver]} { return - }
    lassign $driver kind object
    if {$kind eq "port"} { return $object }
    set inst [$object getInst]
    if {![is_repeater $inst]} { return [$inst getName] }
    set net NULL
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
  }
  return -
}

set clock_of {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ASYNC_DFF|DLL|DHL)} $name]} {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    dict set clock_of $inst $clock
    set si -
    if {[string match SDF* $name]} {
      set si [expr {[[$inst findITerm SI] getNet] eq "NULL" ? "open" : "connected"}]
    }
    set data [$inst findITerm D]
    set source [expr {$data eq "NULL" ? "-" : [source_of [$data getNet]]}]
    record seq [$inst getName] $name $clock $si $source
  } elseif {[string match ICG* $name]} {
    record gate [$inst getName] [source_of [[$inst findITerm SE] getNet]]
  }
}

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set status open
  for {set guard 0} {$guard < 100000} {incr guard} {
    if {$net eq "NULL"} { set status open; break }
    set loads [chain_loads $net]
    if {[llength $loads] != 1} { set status "forks into [llength $loads]"; break }
    lassign [lindex $loads 0] kind object bit
    if {$kind eq "port"} { set status "ends at $object"; break }
    if {$kind eq "block"} {
      # A hardened block's own chain was checked at its level
      record step $chain block [$object getName] -
      set net [[$object findITerm "scan_out\[$bit\]"] getNet]
      continue
    }
    record step $chain $kind [$object getName] [dict get $clock_of $object]
    set net [[$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
  record chain $chain $status
}
close $out
"""


def read_settings(path):
    """Variables that a make fragment exports, as written."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def dump_database(odb):
    """Facts of the database, written by OpenROAD."""
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        dump = os.path.join(folder, "dump.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        env = dict(os.environ, CHECK_ODB=odb, CHECK_DUMP=dump)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=env, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not os.path.exists(dump):
            sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise RuntimeError("openroad could not read " + odb)
        with open(dump) as handle:
            return handle.read().splitlines()


class Check:
    def __init__(self):
        self.misses = 0

    def item(self, passed, text):
        print(("  ok    " if passed else "  MISS  ") + text, flush=True)
        if not passed:
            self.misses += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    args = parser.parse_args()
    target = LEVELS[args.level]
    check = Check()

    print(f"check_floorplan: {args.level}, settings {args.config}, database {args.odb}", flush=True)
    settings = read_settings(args.config)
    lines = dump_database(args.odb)

    die = core = None
    insts, pins, seqs, gates, unpowered, chains, steps = [], [], [], [], [], {}, {}
    for line in lines:
        fields = line.split("\t")
        kind, rest = fields[0], fields[1:]
        if kind == "die":
            die = [float(v) for v in rest]
        elif kind == "core":
            core = [float(v) for v in rest]
        elif kind == "inst":
            insts.append(rest)
        elif kind == "pin":
            pins.append(rest)
        elif kind == "seq":
            seqs.append(rest)
        elif kind == "gate":
            gates.append(rest)
        elif kind == "unpowered":
            unpowered.append(rest)
        elif kind == "step":
            steps.setdefault(rest[0], []).append(rest[1:])
        elif kind == "chain":
            chains[rest[0]] = rest[1]
    if die is None or core is None:
        raise RuntimeError("the database has no outline")

    print("settings", flush=True)
    key = next((k for k in target["utilization_keys"] if k in settings), None)
    check.item(key is not None and abs(float(settings[key]) - target["utilization"]) < 1e-6,
               f"{key or ' or '.join(target['utilization_keys'])} = {settings.get(key)}, "
               f"target {target['utilization']:g}%")
    key = next((k for k in target["aspect_keys"] if k in settings), None)
    if key is not None:
        ratio = float(settings[key])
    elif "DIE_AREA" in settings:
        x0, y0, x1, y1 = (float(v) for v in settings["DIE_AREA"].split())
        key, ratio = "DIE_AREA", (x1 - x0) / (y1 - y0)
    else:
        ratio = None
    check.item(ratio is not None and abs(ratio / target["aspect"] - 1) <= ASPECT_TOLERANCE,
               f"{key or ' or '.join(target['aspect_keys'] + ['DIE_AREA'])} gives "
               f"{'no ratio' if ratio is None else f'{ratio:.3f}'}, target {target['aspect']:.3f}")
    check.item(settings.get("MAX_ROUTING_LAYER") == target["max_layer"],
               f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}, target {target['max_layer']}")
    check.item(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
               f"MIN_ROUTING_LAYER = {settings.get('MIN_ROUTING_LAYER')}, M1 or M2")
    check.item(settings.get("SCAN_CHAINS") == str(target["chains"]),
               f"SCAN_CHAINS = {settings.get('SCAN_CHAINS')}, target {target['chains']}")

    print("outline", flush=True)
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    check.item(abs(ratio / target["aspect"] - 1) <= ASPECT_TOLERANCE,
               f"die {width:.3f} x {height:.3f} um, ratio {ratio:.3f}, "
               f"target {target['aspect']:.3f} within {ASPECT_TOLERANCE:.0%}")

    # Cells, taps and macros over the core, less the hardened blocks
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = blocks = 0.0
    macros = []
    unplaced = 0
    for name, master, mtype, orient, status, x0, y0, x1, y1 in insts:
        area = (float(x1) - float(x0)) * (float(y1) - float(y0))
        if status in ("NONE", "UNPLACED"):
            unplaced += 1
        if mtype.startswith("BLOCK"):
            macros.append((name, master, orient, status, [float(x0), float(y0), float(x1), float(y1)]))
            if target["macros"] and target["macros"].get(master, {}).get("keepout") == 0.0:
                blocks += area
                continue
        used += area
    utilization = 100.0 * used / (core_area - blocks)
    if target["measure_utilization"]:
        growth = float(settings.get(target["growth_key"], 1.0)) if target["growth_key"] else 1.0
        placed_target = target["utilization"] / growth
        check.item(abs(utilization - placed_target) <= UTILIZATION_TOLERANCE,
                   f"utilization {utilization:.1f}% of {core_area - blocks:.0f} um2, "
                   f"target {target['utilization']:g}% after a growth of {growth:g}, "
                   f"{placed_target:.1f}% at placement, within {UTILIZATION_TOLERANCE:g} points")
    else:
        print("  note  utilization not judged here, make top-measure judges it on the final layout", flush=True)
    check.item(unplaced == 0, f"{unplaced} instances unplaced")
    check.item(not unpowered, f"{len(unpowered)} supply pins of instances on no net"
               + (f": {' '.join(f'{i}/{p}' for i, p in unpowered[:4])}" if unpowered else ""))

    print("pins", flush=True)
    sides = {}
    layers_above = []
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
    supply_layers = set()
    for name, sigtype, layer, x0, y0, x1, y1 in pins:
        x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
        if sigtype in ("POWER", "GROUND"):
            supply_layers.add(layer)
            continue
        if layer in order and order.index(layer) > order.index(target["max_layer"]):
            layers_above.append(name)
        if x0 <= die[0] + 1e-3:
            sides[name] = "west"
        elif x1 >= die[2] - 1e-3:
            sides[name] = "east"
        elif y0 <= die[1] + 1e-3:
            sides[name] = "south"
        elif y1 >= die[3] - 1e-3:
            sides[name] = "north"
        else:
            sides[name] = "inside"
    for side, pattern in target["sides"]:
        names = [n for n in sides if re.match(pattern, n)]
        wrong = [n for n in names if not re.fullmatch(side, sides[n])]
        check.item(names and not wrong,
                   f"{len(names)} pins matching {pattern} on the {side} edge"
                   + (f", {len(wrong)} elsewhere: {' '.join(sorted(wrong)[:6])}" if wrong else ""))
    unmatched = [n for n in sides if not any(re.match(p, n) for _, p in target["sides"])]
    check.item(not unmatched, f"{len(unmatched)} pins outside every group"
               + (f": {' '.join(sorted(unmatched)[:6])}" if unmatched else ""))
    check.item(not layers_above, f"{len(layers_above)} signal pins above {target['max_layer']}")
    if target["supply_layer"]:
        check.item(supply_layers == {target["supply_layer"]},
                   f"supply pins on {' '.join(sorted(supply_layers)) or 'no layer'}, "
                   f"target {target['supply_layer']}")

    print("macros", flush=True)
    if target["macros"] is None:
        check.item(not macros, f"{len(macros)} macros, none at this level")
    else:
        check.item(macros, f"{len(macros)} macros")
        cells = [[float(v) for v in inst[5:9]] for inst in insts
                 if inst[2].startswith("CORE") and inst[4] not in ("NONE", "UNPLACED")]
        for name, master, orient, status, box in macros:
            rule = target["macros"].get(master)
            if rule is None:
                check.item(False, f"{name} ({master}) has no rule at this level")
                continue
            inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 \
                and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
            check.item(orient in rule["orients"] and status in ("FIRM", "LOCKED", "COVER", "PLACED")
                       and inside, f"{name} {orient} {status}, inside the core: {inside}")
            if rule["keepout"] > 0:
                # The flow's row halo around macros, or the level's own keep-out
                keep_x = float(settings.get("MACRO_ROWS_HALO_X", rule["keepout"]))
                keep_y = float(settings.get("MACRO_ROWS_HALO_Y", rule["keepout"]))
                inside_keepout = [cell for cell in cells
                                  if cell[0] < box[2] + keep_x - 1e-3 and cell[2] > box[0] - keep_x + 1e-3
                                  and cell[1] < box[3] + keep_y - 1e-3 and cell[3] > box[1] - keep_y + 1e-3]
                check.item(not inside_keepout,
                           f"{name}: {len(inside_keepout)} cells within {keep_x:g} x {keep_y:g} um of it")
        for index, first in enumerate(macros):
            for second in macros[index + 1:]:
                a, b = first[4], second[4]
                overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
                if overlap:
                    check.item(False, f"{first[0]} overlaps {second[0]}")

    print("scan", flush=True)
    scan_flops = {name for name, master, clock, si, source in seqs if master.startswith("SDF")}
    plain = [name for name, master, clock, si, source in seqs if master.startswith("DFF")]
    asynchronous = [name for name, master, clock, si, source in seqs
                    if master.startswith("ASYNC") or "ASR" in master]
    plain = [name for name in plain if name not in asynchronous]
    check.item(scan_flops, f"{len(scan_flops)} scan flops")
    check.item(not plain, f"{len(plain)} flops without scan, reset synchronizers aside"
               + (f": {' '.join(sorted(plain)[:6])}" if plain else ""))
    print(f"  note  {len(asynchronous)} flops with an asynchronous reset stay out of the chains", flush=True)
    untested = [name for name, source in gates if source != "scan_en"]
    check.item(gates and not untested, f"{len(gates)} clock gates with SE on scan_en"
               + (f", {len(untested)} not: {' '.join(sorted(untested)[:6])}" if untested else ""))
    check.item(len(chains) == target["chains"], f"{len(chains)} scan_in ports, target {target['chains']}")
    clock_of = {name: clock for name, master, clock, si, source in seqs}
    first_stages = {name for name, master, clock, si, source in seqs
                    if source in clock_of and clock_of[source] != clock}
    stitched = set()
    for chain in sorted(chains, key=int):
        status = chains[chain]
        chain_steps = steps.get(chain, [])
        flops = [step for step in chain_steps if step[0] == "flop"]
        latches = [step for step in chain_steps if step[0] == "latch"]
        check.item(status == f"ends at scan_out[{chain}]" and flops,
                   f"chain {chain}: {len(flops)} scan flops, {len(latches)} lockup latches, {status}")
        switches = sum(1 for previous, step in zip(chain_steps, chain_steps[1:])
                       if previous[0] == "flop" and step[0] == "flop" and previous[2] != step[2])
        check.item(switches == 0, f"chain {chain}: {switches} clock-tree changes without a lockup latch")
        # A block that ends the chain drives scan_out itself, so it needs no lockup latch behind it
        blocks = [index for index, step in enumerate(chain_steps) if step[0] == "block"]
        bare = [chain_steps[index][1] for index in blocks
                if index == 0 or chain_steps[index - 1][0] != "latch"
                or (index + 1 < len(chain_steps) and chain_steps[index + 1][0] != "latch")]
        if blocks:
            check.item(not bare, f"chain {chain}: {len(blocks)} hardened blocks, "
                       f"{len(bare)} not entered through a lockup latch or left through none to the next flop")
        source_of = {name: source for name, master, clock, si, source in seqs}
        broken = [previous[1] for previous, step in zip(chain_steps, chain_steps[1:] + [["port", "-"]])
                  if previous[1] in first_stages and not (step[0] == "flop" and source_of.get(step[1]) == previous[1])]
        if chain_steps and chain_steps[-1][1] in first_stages:
            broken.append(chain_steps[-1][1])
        check.item(not broken, f"chain {chain}: {sum(1 for s in chain_steps if s[1] in first_stages)} synchronizer "
                   f"first stages, {len(set(broken))} not followed by their second stage"
                   + (f": {' '.join(sorted(set(broken))[:4])}" if broken else ""))
        stitched.update(step[1] for step in flops)
    left = scan_flops - stitched
    check.item(not left, f"{len(left)} scan flops on no chain"
               + (f": {' '.join(sorted(left)[:6])}" if left else ""))

    if check.misses:
        print(f"check_floorplan: FAIL, {check.misses} misses", flush=True)
        return 1
    print("check_floorplan: PASS", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"check_floorplan: FAIL, could not run: {error}", flush=True)
        sys.exit(2)
