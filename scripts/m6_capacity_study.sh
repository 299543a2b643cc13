#!/bin/sh
# M6 capacity of the top's global router

set -eu
project=$(cd "$(dirname "$0")/.." && pwd)
out=${M6_STUDY_DIR:-$project/build/m6_study}
tile_abstract=${TILE_ABSTRACT:-$project/build/dpa_tile/abstract}
tile_db=${TILE_DB:-$project/build/dpa_tile/results/asap7/dpa_tile/eco/6_final.odb}
top_placed=${TOP_PLACED:-$project/build/dpa_top/placed.odb}
top_cts=${TOP_CTS:-$project/build/dpa_top/results/asap7/dpa_top/base/4_cts.odb}
threads=${THREADS:-2}
step=${1:-all}
mkdir -p "$out/views" "$out/logs"

# Check the inputs
for file in "$tile_abstract/dpa_tile.lef" "$tile_db" "$top_placed" "$top_cts"; do
  if [ ! -f "$file" ]; then
    echo "m6_capacity_study: missing $file" >&2
    exit 1
  fi
done

# Write the tile's abstract without bloated layers
echo "m6_capacity_study: writing the tile's abstract from its own shapes"
cat >"$out/write_shapes.tcl" <<EOF
read_db $tile_db
write_abstract_lef $out/views/dpa_tile_shapes.lef
EOF
openroad -no_init -exit -threads "$threads" "$out/write_shapes.tcl" >"$out/logs/write_shapes.log" 2>&1

# Derive the views
# Every view gets the master name dpa_tile_view, so that it can stand beside dpa_tile in one
# database and the tiles can be swapped to it.
echo "m6_capacity_study: deriving the tile views"
python3 - "$tile_abstract/dpa_tile.lef" "$out/views/dpa_tile_shapes.lef" "$out/views" <<'EOF'
import re
import sys

bloated = open(sys.argv[1]).read()
shapes = open(sys.argv[2]).read()
folder = sys.argv[3]

def rename(text):
    text = re.sub(r"^MACRO dpa_tile$", "MACRO dpa_tile_view", text, flags=re.M)
    text = text.replace("FOREIGN dpa_tile ", "FOREIGN dpa_tile_view ")
    return re.sub(r"^END dpa_tile$", "END dpa_tile_view", text, flags=re.M)

def obstructions(text, shapes_by_layer):
    body = "".join(f"    LAYER {layer} ;\n     RECT  {rect} ;\n" for layer, rect in shapes_by_layer)
    return re.sub(r"^  OBS\n.*?^  END\n", "  OBS\n" + body + "  END\n", text, flags=re.M | re.S)

bloated_layers = re.findall(r"^    LAYER (\S+) ;\n     RECT  (.*) ;\n", bloated, flags=re.M)
full_tile = dict(bloated_layers)["M5"]
views = {
    "no_m5_obs": obstructions(bloated, [shape for shape in bloated_layers if shape[0] != "M5"]),
    "shapes": shapes,
}
for layer in ("M3", "M4", "M5", "M6"):
    views["only_" + layer.lower()] = obstructions(bloated, [(layer, full_tile)])
for name, text in views.items():
    open(f"{folder}/{name}.lef", "w").write(rename(text))
    print(f"  {name}.lef")
EOF

# Write the router session
# VIEW swaps the tiles to a view, TILES=remove deletes them, SUPPLY=remove deletes the supply
# wiring and SUPPLY=stacks only the via stacks over the tiles, M5_COVERS=1 covers each tile with
# an M5 obstruction of the top itself, M6_ADJUSTMENT replaces the flow's adjustment of M6, and
# KEEP_NETS keeps that many two-pin nets, which is enough to read the router's resources.
cat >"$out/route.tcl" <<'EOF'
read_db $::env(DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# Swap the tiles to the view
if {$::env(VIEW) ne ""} {
  read_lef $::env(VIEW)
  set view [$db findMaster dpa_tile_view]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpa_tile"} {
      $inst swapMaster $view
    }
  }
}

# Remove the tiles
if {$::env(TILES) eq "remove"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Remove the supply wiring, or only the via stacks over the tiles
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    set stacks 0
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getName] eq "tile_stack_v5"} {
        set stacks 1
        break
      }
    }
    if {$::env(SUPPLY) eq "remove" || ($::env(SUPPLY) eq "stacks" && $stacks)} {
      odb::dbSWire_destroy $wire
    }
  }
}

# Count the M6 tracks over the first tile, and those that carry via landings
set m6 [$tech findLayer M6]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set tile [$inst getBBox]
  set tracks 0
  foreach y [[$block findTrackGrid $m6] getGridY] {
    if {$y >= [$tile yMin] && $y < [$tile yMax]} {
      incr tracks
    }
  }
  set landings {}
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m6} {
          continue
        }
        if {[$box xMax] <= [$tile xMin] || [$box xMin] >= [$tile xMax] || [$box yMax] <= [$tile yMin] || [$box yMin] >= [$tile yMax]} {
          continue
        }
        if {[$box getDY] > [$m6 getPitch]} {
          incr straps
        }
        dict incr landings [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  puts "M6 over [$inst getName]: $tracks tracks, $straps straps, [dict size $landings] tracks with landings, [lsort -unique [dict values $landings]] landings on each"
  break
}

# Cover the tiles on M5 from the top
if {$::env(M5_COVERS)} {
  set m5 [$tech findLayer M5]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Keep a few nets
if {$::env(KEEP_NETS) ne ""} {
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$kept < $::env(KEEP_NETS) && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
      incr kept
      continue
    }
    odb::dbNet_destroy $net
  }
}

# Route globally as the top's flow does
source $::env(PROJECT)/flow/top/fastroute.tcl
if {$::env(M6_ADJUSTMENT) ne ""} {
  set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)
}
global_route -congestion_report_file $::env(OUT)/logs/$::env(RUN).congestion.rpt \
  -congestion_iterations 3 -allow_congestion -verbose

# Try the stock flow's incremental route
if {$::env(KEEP_NETS) ne ""} {
  exit
}
global_route -start_incremental
if {[catch {global_route -end_incremental} message]} {
  puts "incremental route without allowed congestion: stopped: $message"
} else {
  puts "incremental route without allowed congestion: passed"
}

# Report M6 over each tile
# m6_usage.tcl finds the tiles by the master name dpa_tile, so the tiles are swapped back first.
set tile [$db findMaster dpa_tile]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpa_tile_view"} {
    $inst swapMaster $tile
  }
}
set ::env(M6_REPORT) $::env(OUT)/logs/$::env(RUN).m6_usage.csv
source $::env(PROJECT)/flow/top/m6_usage.tcl
EOF

# Run one router session
run() {
  name=$1
  shift
  echo "m6_capacity_study: $name"
  if ! env PROJECT="$project" OUT="$out" RUN="$name" VIEW= TILES=keep SUPPLY=keep M5_COVERS=0 M6_ADJUSTMENT= KEEP_NETS=50 "$@" \
    openroad -no_init -exit -threads "$threads" "$out/route.tcl" >"$out/logs/$name.log" 2>&1; then
    echo "m6_capacity_study: $name failed, see $out/logs/$name.log" >&2
    exit 1
  fi
  grep -E '^M[4-7] +(Horizontal|Vertical) ' "$out/logs/$name.log" | sed 's/^/    /'
  grep -E '^Total +[0-9]|GRT-0115|incremental route|^M6 over gen' "$out/logs/$name.log" | sed 's/^/    /' || true
}

# Read the resources of each variant on the placed top
if [ "$step" = capacity ] || [ "$step" = all ]; then
  run as_built DB="$top_placed"
  run no_tiles DB="$top_placed" TILES=remove
  run no_tiles_no_supply DB="$top_placed" TILES=remove SUPPLY=remove
  run no_stacks DB="$top_placed" SUPPLY=stacks
  run shapes DB="$top_placed" VIEW="$out/views/shapes.lef"
  run no_m5_obs DB="$top_placed" VIEW="$out/views/no_m5_obs.lef"
  run no_m5_obs_covers DB="$top_placed" VIEW="$out/views/no_m5_obs.lef" M5_COVERS=1
  run m6_adjustment_zero DB="$top_placed" M6_ADJUSTMENT=0
  for layer in m3 m4 m5 m6; do
    run only_$layer DB="$top_placed" VIEW="$out/views/only_$layer.lef" SUPPLY=remove
  done
fi

# Route every net of the top after its tree
if [ "$step" = route ] || [ "$step" = all ]; then
  run route_as_built DB="$top_cts" KEEP_NETS=
  run route_m5_covers DB="$top_cts" VIEW="$out/views/no_m5_obs.lef" M5_COVERS=1 KEEP_NETS=
  run route_m6_adjustment_zero DB="$top_cts" M6_ADJUSTMENT=0 KEEP_NETS=
fi
echo "m6_capacity_study: logs in $out/logs"
