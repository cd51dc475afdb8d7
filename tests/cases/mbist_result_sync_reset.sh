#!/bin/sh
# Copy of the RTL whose MBIST result flops have a synchronous reset on the gated clock
set -e

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTPUT_DIR" >&2
  exit 1
fi

# The MBIST clock gate is closed during reset, so these flops never see
# their reset and mbist_done and mbist_fail stay unknown.
mkdir -p "$1/rtl"
cp rtl/*.sv "$1/rtl/"
sed -i '/^  \/\/ Result$/{n;s/ or negedge rst_n//}' "$1/rtl/mbist_controller.sv"

if cmp -s rtl/mbist_controller.sv "$1/rtl/mbist_controller.sv"; then
  echo "the result flops of rtl/mbist_controller.sv were not found" >&2
  exit 1
fi
echo "removed the asynchronous reset of the MBIST result flops in $1/rtl/mbist_controller.sv"
