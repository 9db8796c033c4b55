#!/usr/bin/env python3
import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

CELL_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]
MACRO_LEFS = [
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef",
    "fakeregfile_128x64.lef",
]
TECH_LEF = "asap7_tech_1x_201209.lef"

PADDING_MIN_SIGNAL_PINS = 5
RESERVED_LAYERS = ["M6", "M7"]
RESERVED_PERIOD = 4
RESERVED_PHASE = 0
TRUNK_NDR = "clock_trunk"


def copy_exact(source, target):
    shutil.copyfile(source, target)
    if hashlib.sha256(source.read_bytes()).digest() != hashlib.sha256(target.read_bytes()).digest():
        sys.exit(f"make_kit: copy of {source} differs")


def layer_rules(tech_text):
    rules = {}
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\b", tech_text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"^\s*TYPE ROUTING\b", body, re.M):
            continue
        fields = {}
        for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING"):
            found = re.search(rf"^\s*{key} (\S+)\s*;", body, re.M)
            if found:
                fields[key] = found.group(1)
        rules[name] = fields
    return rules


def standard_cells(lef_text):
    for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\b", lef_text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
        if not kind or kind.group(1) != "CORE":
            continue
        signal_pins = 0
        for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\b", body, re.M | re.S):
            use = re.search(r"^\s*USE (\w+)", pin.group(2), re.M)
            if not use or use.group(1) not in ("POWER", "GROUND"):
                signal_pins += 1
        yield name, signal_pins


def reserved_tracks_tcl(rules):
    lines = [
        f"set reserved_track_layers {{{' '.join(RESERVED_LAYERS)}}}",
        f"set reserved_track_period {RESERVED_PERIOD}",
        f"set reserved_track_phase {RESERVED_PHASE}",
        "",
        "# track centres, counted from the first track at or above the core origin",
        "proc reserved_tracks {layer_name} {",
        "  set block [ord::get_db_block]",
        "  set layer [[ord::get_db_tech] findLayer $layer_name]",
        "  set grid [$block findTrackGrid $layer]",
        "  if {$grid eq \"NULL\"} {",
        "    error \"reserved_tracks: $layer_name has no tracks yet\"",
        "  }",
        "  set core [$block getCoreArea]",
        "  if {[$layer getDirection] eq \"HORIZONTAL\"} {",
        "    set lines [$grid getGridY]",
        "    set origin [$core yMin]",
        "  } else {",
        "    set lines [$grid getGridX]",
        "    set origin [$core xMin]",
        "  }",
        "  set index 0",
        "  set centres {}",
        "  foreach line [lsort -integer $lines] {",
        "    if {$line < $origin} continue",
        "    if {$index % $::reserved_track_period == $::reserved_track_phase} {",
        "      lappend centres $line",
        "    }",
        "    incr index",
        "  }",
        "  return $centres",
        "}",
        "",
        "# block the whole die length of each reserved track",
        "set block [ord::get_db_block]",
        "set die [$block getDieArea]",
        "foreach layer_name $reserved_track_layers {",
        "  set layer [[ord::get_db_tech] findLayer $layer_name]",
        "  set half [expr {[$layer getWidth] / 2}]",
        "  set count 0",
        "  foreach centre [reserved_tracks $layer_name] {",
        "    if {[$layer getDirection] eq \"HORIZONTAL\"} {",
        "      odb::dbObstruction_create $block $layer [$die xMin] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]",
        "    } else {",
        "      odb::dbObstruction_create $block $layer [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [$die yMax]",
        "    }",
        "    incr count",
        "  }",
        "  puts \"reserved tracks: $count on $layer_name\"",
        "}",
    ]
    for layer in RESERVED_LAYERS:
        if layer not in rules or "PITCH" not in rules[layer]:
            sys.exit(f"make_kit: no routing layer {layer} with a pitch in the technology LEF")
    return "\n".join(lines) + "\n"


def clock_rules_tcl(rules):
    widths = []
    spacings = []
    for layer, fields in rules.items():
        if "WIDTH" not in fields or "SPACING" not in fields:
            continue
        width = float(fields["WIDTH"])
        spacing = float(fields["SPACING"])
        if layer in RESERVED_LAYERS:
            spacing = 2 * float(fields["PITCH"]) - width
        widths.append(f"{layer} {width:.3f}")
        spacings.append(f"{layer} {spacing:.3f}")
    low, high = RESERVED_LAYERS[0], RESERVED_LAYERS[-1]
    lines = [
        "# trunk wires keep the default width everywhere and leave the next M6 or M7 track on either",
        "# side empty; with one track in four reserved that is the widest rule that fits between them",
        f"create_ndr -name {TRUNK_NDR} -width {{{' '.join(widths)}}} -spacing {{{' '.join(spacings)}}}",
        "",
        "# the global router applies the clock range to nets that clock no sink directly",
        f"set_routing_layers -clock {low}-{high}",
        "",
        "# trunk nets: clock nets whose loads are all buffers, inverters or clock gates",
        "proc assign_clock_trunk_rule {} {",
        "  set count 0",
        "  foreach net [[ord::get_db_block] getNets] {",
        "    if {[$net getSigType] ne \"CLOCK\"} continue",
        "    set loads 0",
        "    set sinks 0",
        "    foreach iterm [$net getITerms] {",
        "      if {[$iterm getIoType] ne \"INPUT\"} continue",
        "      incr loads",
        "      set master [[$iterm getInst] getMaster]",
        "      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq \"CLK\"} continue",
        "      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]",
        "      if {$cell eq \"\" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {",
        "        incr sinks",
        "      }",
        "    }",
        "    if {$loads > 0 && $sinks == 0} {",
        f"      assign_ndr -ndr {TRUNK_NDR} -net [$net getName]",
        "      incr count",
        "    }",
        "  }",
        "  puts \"clock trunk rule: $count nets\"",
        "}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lef_dir = args.platform / "lef"
    args.out.mkdir(parents=True, exist_ok=True)

    for name in [TECH_LEF] + CELL_LEFS + MACRO_LEFS:
        copy_exact(lef_dir / name, args.out / name)

    padded = []
    for name in CELL_LEFS:
        for master, signal_pins in standard_cells((lef_dir / name).read_text()):
            if signal_pins >= PADDING_MIN_SIGNAL_PINS:
                padded.append(master)
    if not padded:
        sys.exit("make_kit: no standard cell has five or more signal pins")
    (args.out / "padded_masters.txt").write_text("\n".join(sorted(padded)) + "\n")

    rules = layer_rules((lef_dir / TECH_LEF).read_text())
    (args.out / "reserved_tracks.tcl").write_text(reserved_tracks_tcl(rules))
    (args.out / "clock_rules.tcl").write_text(clock_rules_tcl(rules))

    print(f"kit: {len(padded)} padded masters, reserved tracks on {' '.join(RESERVED_LAYERS)}")


if __name__ == "__main__":
    main()
