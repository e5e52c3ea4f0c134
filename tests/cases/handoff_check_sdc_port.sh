# ---------------------------------------------------------------------------
# handoff_check_sdc_port.sh : segment constraints naming a missing port
# ---------------------------------------------------------------------------
# session: segment SS func
# expect: dsp_segment_func\.sdc: .*STA-[0-9]+.*west_e\[0\].*not found
set -euo pipefail

sdc=$CASE_VIEWS/segment/dsp_segment_func.sdc
cp "$sdc" "$sdc.tmp"
echo 'set_input_delay 470 -clock [get_clocks {clk}] -max [get_ports {west_e[0]}]' >> "$sdc.tmp"
mv "$sdc.tmp" "$sdc"
