#!/usr/bin/env bash
set -euo pipefail

kit=$FLOW_HOME/platforms/asap7
platform=build/platform/asap7
tag_model=${TAG_MODEL:-models/fakeram7_64x28.sv}

rm -rf "$platform"
mkdir -p "$platform"

# LINK THE KIT
(cd "$kit" && find . -type d) | while read -r dir; do
  mkdir -p "$platform/$dir"
done
(cd "$kit" && find . -type f) | while read -r file; do
  ln -s "$kit/${file#./}" "$platform/$file"
done

# WITHDRAWN MACRO
# The memory release withdraws the 256x128 shape, so every view of it goes, and
# a design or script that still names it fails where it first reads the kit.
find "$platform" -name 'fakeram_256x128*' -delete
if grep -RlsZ fakeram_256x128 "$platform" | grep -qz .; then
  echo "setup_platform: files still name fakeram_256x128:" >&2
  grep -Rls fakeram_256x128 "$platform" >&2
  exit 1
fi
for file in $(find -L "$platform" -name '*.gz'); do
  if zgrep -qs fakeram_256x128 "$file"; then
    echo "setup_platform: $file names fakeram_256x128" >&2
    exit 1
  fi
done

# TAG MACRO MODEL
# The kit's fakeram7_64x28 model is an empty stub. It is replaced by the
# project's model, or left out so that nothing simulates an empty memory.
rm "$platform/verilog/fakeram7_64x28.sv"
if [ -f "$tag_model" ]; then
  cp "$tag_model" "$platform/verilog/fakeram7_64x28.sv"
fi

# UPPER METAL RESISTANCE
# The kit gives M8 and M9 no resistance, which stops the power grid analysis.
# The values are the extraction rules' for a minimum-width wire.
rm "$platform/setRC.tcl"
cat "$kit/setRC.tcl" > "$platform/setRC.tcl"
cat >> "$platform/setRC.tcl" <<'RC'
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.4E-01
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.4E-01
RC

echo "setup_platform: $(find "$platform" -type l | wc -l) kit files linked into $platform"
