#!/bin/sh
# Picture of a routed level for a run record: record_image.sh RUN LEVEL
# It shrinks the flow's picture of the filled layout to 640 pixels and 32 colours, small enough to commit.
set -e
run=$1
level=$2
convert "build/$level/images/8_fill.png" -resize 640x -colors 32 "runs/images/${run}_${level}_route.png"
if [ -f "build/$level/images/8_fill_overview.png" ]; then
  convert "build/$level/images/8_fill_overview.png" -resize 1280x -colors 64 "runs/images/${run}_${level}_overview.png"
fi
