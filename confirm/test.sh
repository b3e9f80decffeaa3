#!/usr/bin/env bash
# Confirm script tests

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/confirm
work=${CONFIRM_TEST_WORK:-$root/build/confirm/test}
stdcells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
tab=$'\t'
passed=0 failed=0 missed=()

rm -rf "$work"
mkdir -p "$work"

# Copy the true inputs
prepare() {
  dir=$work/$1
  mkdir -p "$dir"
  cp "$cases"/block.v "$cases"/func.sdc "$cases"/test.sdc "$cases"/block_slow.spef \
     "$cases"/block_fast.spef "$cases"/graph.tsv "$cases"/schedule.tsv "$cases"/menu.tsv "$dir"/
}

# Run one case and compare
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  echo "test: $name"
  local menu=()
  [ -f "$dir/menu.tsv" ] && menu=(--menu "$dir/menu.tsv")
  "$root/confirm/confirm.sh" "$@" --netlist "$dir/block.v" --top confirm_block "${menu[@]}" \
    --graph "$dir/graph.tsv" --schedule "$dir/schedule.tsv" --out "$dir/out" \
    --sdc func="$dir/func.sdc" --sdc test="$dir/test.sdc" \
    --spef-slow "$dir/block_slow.spef" --spef-fast "$dir/block_fast.spef" \
    --lib-slow "$stdcells/sg13g2_stdcell_slow_1p08V_125C.lib" \
    --lib-fast "$stdcells/sg13g2_stdcell_fast_1p32V_m40C.lib" > "$dir/confirm.log" 2>&1
  local actual=$?
  local verdict=pass
  if [ "$actual" != "$status" ]; then
    verdict="fail (status $actual, expected $status)"
  elif [ -n "$pattern" ] && ! grep -qE "$pattern" "$dir/out/confirm.rpt" "$dir/confirm.log" 2> /dev/null; then
    verdict="fail (no line matches '$pattern')"
  fi
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "test: $name passed"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "test: $name $verdict"
    sed 's/^/  | /' "$dir/confirm.log" | tail -n 15
  fi
}

# Replace one line of a case file
replace() {
  local file=$dir/$1 old=$2 new=$3
  grep -qxF -- "$old" "$file" || { echo "test: bad edit, '$old' is not in $1"; exit 2; }
  OLD=$old NEW=$new awk '$0 == ENVIRON["OLD"] { if (ENVIRON["NEW"] != "") print ENVIRON["NEW"]; next } { print }' \
    "$file" > "$file.new" && mv "$file.new" "$file"
}

# Join fields with tabs
line() {
  local IFS=$tab
  echo "$*"
}

# Uphold true certificates
prepare true
expect true 0 "^summary${tab}5 upheld, 0 withheld, 0 rejected, 0 could not be checked, 0 failing"

prepare spread
replace schedule.tsv "$(line reason func icg/GATE latency_cap C2)" "$(line reason func icg/GATE spread_cap C6)"
line certificate C6 spread_cap -0.6192 \
  "spread_cap limit=0.150000 multiplier=0.950000 latest=K:0.950000 earliest=H:0.950000 contribution=0.013775; total=-0.605405" \
  >> "$dir/schedule.tsv"
line member C6 T4 1.0000 -0.9830 "" >> "$dir/schedule.tsv"
line member C6 T7 0.9048 0.4021 "" >> "$dir/schedule.tsv"
expect spread 0 "^reason${tab}upheld${tab}func${tab}icg/GATE${tab}spread_cap"

prepare unscheduled_certificate
replace schedule.tsv "$(line reason func "r_c[0]/D" unscheduled "")" "$(line reason func "r_c[0]/D" unscheduled C5)"
line certificate C5 unscheduled -0.3141 "" >> "$dir/schedule.tsv"
line member C5 T8 1.0000 -0.3141 "" >> "$dir/schedule.tsv"
expect unscheduled_certificate 0 "^reason${tab}upheld${tab}func${tab}r_c\[0\]/D${tab}unscheduled${tab}C5"

# Uphold every reason when the graph escapes brackets as the database does
prepare escaped_names
replace graph.tsv "$(line term T8 setup func "r_c[0]/D" R r_b R "r_c[0]" -0.3141 0.0000)" \
                  "$(line term T8 setup func 'r_c\[0\]/D' R r_b R 'r_c\[0\]' -0.3141 0.0000)"
replace schedule.tsv "$(line pin func "r_c[0]/D" setup -0.3141 -0.3141)" "$(line pin func 'r_c\[0\]/D' setup -0.3141 -0.3141)"
replace schedule.tsv "$(line reason func "r_c[0]/D" unscheduled "")" "$(line reason func 'r_c\[0\]/D' unscheduled "")"
expect escaped_names 0 "^summary${tab}5 upheld, 0 withheld, 0 rejected, 0 could not be checked, 0 failing"

# Measure latencies without the derates that the SDC sets
prepare sdc_derate
for mode in func test; do
  printf '%s\n' "set_timing_derate -early 0.95 -cell_delay" "set_timing_derate -late 1.05 -cell_delay" \
    "set_timing_derate -early 0.95 -net_delay" "set_timing_derate -late 1.05 -net_delay" >> "$dir/$mode.sdc"
done
expect sdc_derate 0 "^summary${tab}5 upheld, 0 withheld, 0 rejected, 0 could not be checked, 0 failing"

# Take the early arrival at the fast corner, which lies 5 ps before the late
# one at d_y, so a tight shift tolerance tells the two apart
prepare fast_latency_early
expect fast_latency_early 0 "^reason${tab}upheld${tab}func${tab}d_y/D${tab}dont_touch" --shift-tolerance 0.002

# Uphold an unscheduled pin whose worst path crosses nodes but which also
# fails on a path inside one node, and reject it when that path crosses too
unscheduled_inside() {
  prepare "$1"
  echo "set_max_delay 0.6 -from [get_cells r_e] -to [get_pins g_x/D]" >> "$dir/func.sdc"
  line node X group clk_x 0.4000 0.1600 -0.2000 0.2000 0.4000 0.6000 0 core_clk >> "$dir/graph.tsv"
  replace graph.tsv "$(line term T3 hold func g_x/D R r_e G g_x 0.2096 0.0000)" \
                    "$(line term T3 hold func g_x/D "$2" r_e G g_x 0.2096 0.0000)"
  line term T12 setup func g_x/D "$2" r_e G g_x -0.3000 0.0000 >> "$dir/graph.tsv"
  replace schedule.tsv "$(line reason func g_x/D cycle C1)" "$(line reason func g_x/D unscheduled "")"
}
unscheduled_inside unscheduled_inside G
expect unscheduled_inside 0 "^reason${tab}upheld${tab}func${tab}g_x/D${tab}unscheduled"
unscheduled_inside unscheduled_inside_false X
expect unscheduled_inside_false 1 "^reason${tab}rejected${tab}func${tab}g_x/D${tab}unscheduled${tab}-${tab}-${tab}-0.6294${tab}launch point r_a and capture point g_x lie in different nodes$"

# Uphold a shortfall whose broken term only a disturbance of the next option
# reaches, and reject it when the disturbance is too small to break it. The
# limit of a failing term is its own slack after the schedule.
shortfall_disturb() {
  prepare "$1"
  line disturb H_delay_2 G "$2" "$3" >> "$dir/menu.tsv"
  replace schedule.tsv \
    "$(line certificate C4 shortfall -0.4060 "target meets the pin; node=H target=0.4574 realized=0.0300 next=H_delay_2 breaks=T7 (-0.0389 below limit 0.0000)")" \
    "$(line certificate C4 shortfall -0.4060 "target meets the pin; node=H target=0.4574 realized=0.0300 next=H_delay_2 breaks=T1 ($4 below limit $5)")"
}
shortfall_disturb shortfall_disturb -0.4000 -0.1720 -1.0094 -0.6294
expect shortfall_disturb 0 "^reason${tab}upheld${tab}func${tab}h_a/D${tab}shortfall"
shortfall_disturb shortfall_disturb_small -0.0005 -0.0002 -0.6299 -0.6294
expect shortfall_disturb_small 1 "^reason${tab}rejected${tab}func${tab}h_a/D${tab}shortfall.*keeps T1 at -0.6[0-9]*, above its limit"

# Reject a shortfall whose printed limit is not the rule's, here the WNS
shortfall_disturb shortfall_limit_wrong -0.4000 -0.1720 -1.0094 -0.9830
expect shortfall_limit_wrong 1 "^reason${tab}rejected${tab}func${tab}h_a/D${tab}shortfall.*limit -0.9830 of T1 is not min\(0, -0.6294\)"

# Reject a cycle whose sum the timer shows positive
prepare positive_sum
replace graph.tsv "$(line term T9 setup func g_z/D R r_f G g_z 0.8608 0.0000)" \
                  "$(line term T9 setup func g_z/D R r_f G g_z -0.3000 0.0000)"
replace graph.tsv "$(line term T10 hold func g_z/D R r_f G g_z 0.3671 0.0000)" \
                  "$(line term T10 hold func g_z/D R r_f G g_z 0.0500 0.0000)"
line reason func g_z/D cycle C9 >> "$dir/schedule.tsv"
line certificate C9 cycle -0.1995 nodes=G,R >> "$dir/schedule.tsv"
line member C9 T9 1.0000 -0.3000 "" >> "$dir/schedule.tsv"
line member C9 T10 2.0106 0.0500 0.4500 >> "$dir/schedule.tsv"
expect positive_sum 1 "^reason${tab}rejected${tab}func${tab}g_z/D${tab}cycle${tab}C9${tab}-0.1995${tab}1.59"

prepare relaxed_clock
replace func.sdc "create_clock -name core_clk -period 2.0 [get_ports core_clk]" \
                 "create_clock -name core_clk -period 3.0 [get_ports core_clk]"
expect relaxed_clock 1 "^reason${tab}rejected${tab}func${tab}g_x/D${tab}cycle${tab}C1${tab}-0.1935${tab}0.80"

# Reject a cycle through R that enters and leaves at different registers
prepare different_points
replace schedule.tsv "$(line member C1 T2 2.0106 0.2168 0.4500)" "$(line member C1 T3 2.0106 0.2096 0.4500)"
replace schedule.tsv "$(line certificate C1 cycle -0.1935 nodes=G,R)" "$(line certificate C1 cycle -0.2080 nodes=G,R)"
expect different_points 1 "^reason${tab}rejected${tab}func${tab}g_x/D${tab}cycle.*enters and leaves R at different points"

# Uphold a cycle that enters R at one port and leaves at another, and reject
# it where the graph does not name the ports
ports_case() {
  prepare "$1"
  printf '%s\n' "set_input_delay 1.0 -clock core_clk [get_ports din]" \
    "set_output_delay 3.0 -clock core_clk [get_ports dout]" >> "$dir/func.sdc"
  line node P group clk_k 0.5000 0.2100 -0.3000 0.5000 0.4000 0.6000 0 core_clk >> "$dir/graph.tsv"
  line term T12 setup func k_a/D R din P k_a 1.4291 0.0000 >> "$dir/graph.tsv"
  line term T13 setup func dout P k_a R dout -2.5505 0.0000 >> "$dir/graph.tsv"
  line reason func dout cycle C7 >> "$dir/schedule.tsv"
  line certificate C7 cycle -0.8785 nodes=P,R >> "$dir/schedule.tsv"
  line member C7 T12 1.0000 1.4291 "" >> "$dir/schedule.tsv"
  line member C7 T13 0.904762 -2.5505 "" >> "$dir/schedule.tsv"
}
ports_case ports
line port din >> "$dir/graph.tsv"
line port dout >> "$dir/graph.tsv"
expect ports 0 "^reason${tab}upheld${tab}func${tab}dout${tab}cycle${tab}C7"
ports_case ports_unnamed
expect ports_unnamed 1 "^reason${tab}rejected${tab}func${tab}dout${tab}cycle.*does not name din a port"

# Reject a graph that names two registers as ports to close a cycle
prepare port_claimed
replace schedule.tsv "$(line member C1 T2 2.0106 0.2168 0.4500)" "$(line member C1 T3 2.0106 0.2096 0.4500)"
replace schedule.tsv "$(line certificate C1 cycle -0.1935 nodes=G,R)" "$(line certificate C1 cycle -0.2080 nodes=G,R)"
line port r_a >> "$dir/graph.tsv"
line port r_e >> "$dir/graph.tsv"
expect port_claimed 1 "^reason${tab}rejected${tab}func${tab}g_x/D${tab}cycle.*names r_a a port, and the timer disagrees"

# Reject a certificate whose shifts do not cancel
prepare no_cancel
replace schedule.tsv "$(line member C1 T2 2.0106 0.2168 0.4500)" "$(line member C1 T2 1.0000 0.2168 0.4500)"
replace schedule.tsv "$(line certificate C1 cycle -0.1935 nodes=G,R)" "$(line certificate C1 cycle -0.4126 nodes=G,R)"
expect no_cancel 1 "^reason${tab}rejected${tab}func${tab}g_x/D${tab}cycle.*do not cancel at G"

# Reject a hold ratio outside the node's range
prepare ratio_range
replace schedule.tsv "$(line member C1 T2 2.0106 0.2168 0.4500)" "$(line member C1 T2 2.5850 0.2168 0.3500)"
replace schedule.tsv "$(line certificate C1 cycle -0.1935 nodes=G,R)" "$(line certificate C1 cycle -0.0690 nodes=G,R)"
expect ratio_range 1 "^reason${tab}rejected${tab}func${tab}g_x/D${tab}cycle.*outside node G's range"

prepare two_ratios
replace schedule.tsv "$(line member C1 T2 2.0106 0.2168 0.4500)" "$(line member C1 T2 2.0106 0.2168 0.4500,0.4500)"
expect two_ratios 1 "^reason${tab}rejected${tab}func${tab}g_x/D${tab}cycle.*two ratios for one scheduled node"

# Reject a printed sum that its members do not give
prepare sum_mismatch
replace schedule.tsv "$(line certificate C1 cycle -0.1935 nodes=G,R)" "$(line certificate C1 cycle -0.9000 nodes=G,R)"
expect sum_mismatch 1 "^reason${tab}rejected${tab}func${tab}g_x/D${tab}cycle.*printed sum"

# Reject a certificate that does not contain the reason's pin
prepare not_member
replace schedule.tsv "$(line reason func d_y/D dont_touch C3)" "$(line reason func d_y/D cycle C1)"
expect not_member 1 "^reason${tab}rejected${tab}func${tab}d_y/D${tab}cycle.*not a member"

# Reject a latency cap that the node's own latency does not reach
prepare cap_stale
replace graph.tsv "$(line param latency_max 0.6000)" "$(line param latency_max 2.0000)"
replace graph.tsv "$(line node K gate icg 0.4994 0.1996 -0.2000 0.6000 0.4000 0.6000 0 core_clk)" \
                  "$(line node K gate icg 1.8000 0.1996 -0.2000 0.6000 0.4000 0.6000 0 core_clk)"
replace schedule.tsv \
  "$(line certificate C2 latency_cap -0.9830 "latency_cap node=K limit=0.600000 latency=0.499400 multiplier=0.950000 contribution=0.095570; total=-0.887430")" \
  "$(line certificate C2 latency_cap -0.9830 "latency_cap node=K limit=2.000000 latency=1.800000 multiplier=0.950000 contribution=0.190000; total=-0.793000")"
expect cap_stale 1 "^reason${tab}rejected${tab}func${tab}icg/GATE${tab}latency_cap${tab}C2${tab}-0.7930${tab}0.44.*own total"

# Reject a spread cap that the nodes' own latencies do not reach
prepare spread_stale
replace graph.tsv "$(line param latency_max 0.6000)" "$(line param latency_max 1.0000)"
replace graph.tsv "$(line param spread_max 0.1500)" "$(line param spread_max 0.9000)"
replace graph.tsv "$(line node K gate icg 0.4994 0.1996 -0.2000 0.6000 0.4000 0.6000 0 core_clk)" \
                  "$(line node K gate icg 0.8000 0.1996 -0.2000 0.6000 0.4000 0.6000 0 core_clk)"
replace schedule.tsv "$(line reason func icg/GATE latency_cap C2)" "$(line reason func icg/GATE spread_cap C6)"
line certificate C6 spread_cap -0.6192 \
  "spread_cap limit=0.900000 multiplier=0.950000 latest=K:0.950000 earliest=H:0.950000 contribution=0.440705; total=-0.178475" \
  >> "$dir/schedule.tsv"
line member C6 T4 1.0000 -0.9830 "" >> "$dir/schedule.tsv"
line member C6 T7 0.9048 0.4021 "" >> "$dir/schedule.tsv"
expect spread_stale 1 "^reason${tab}rejected${tab}func${tab}icg/GATE${tab}spread_cap${tab}C6${tab}-0.1785${tab}0.10.*own total"

# Reject a dont-touch node that moved or is not dont-touch
prepare dont_touch_moved
replace graph.tsv "$(line node D group clk_d 0.3939 0.1561 0.0000 0.0000 1.0000 1.0000 1 core_clk)" \
                  "$(line node D group clk_d 0.3500 0.1561 0.0000 0.0000 1.0000 1.0000 1 core_clk)"
expect dont_touch_moved 1 "^reason${tab}rejected${tab}func${tab}d_y/D${tab}dont_touch.*moved by 0.04"

prepare dont_touch_moved_fast
replace graph.tsv "$(line node D group clk_d 0.3939 0.1561 0.0000 0.0000 1.0000 1.0000 1 core_clk)" \
                  "$(line node D group clk_d 0.3939 0.1400 0.0000 0.0000 1.0000 1.0000 1 core_clk)"
expect dont_touch_moved_fast 1 "^reason${tab}rejected${tab}func${tab}d_y/D${tab}dont_touch.*moved by 0.01[0-9]* ns at the fast corner"

prepare dont_touch_flag
replace graph.tsv "$(line node D group clk_d 0.3939 0.1561 0.0000 0.0000 1.0000 1.0000 1 core_clk)" \
                  "$(line node D group clk_d 0.3939 0.1561 0.0000 0.0000 1.0000 1.0000 0 core_clk)"
expect dont_touch_flag 1 "^reason${tab}rejected${tab}func${tab}d_y/D${tab}dont_touch.*not dont-touch"

# Reject a shortfall whose next option breaks nothing, or whose realized shift is wrong
shortfall=$(line certificate C4 shortfall -0.4060 \
  "target meets the pin; node=H target=0.4574 realized=0.0300 next=H_delay_2 breaks=T7 (-0.0389 below limit 0.0000)")
prepare shortfall_next
line option H_delay_3 H add_delay 0.2000 0.0860 1 0.0500 6.3504 insert_buffer >> "$dir/menu.tsv"
replace schedule.tsv "$shortfall" "${shortfall/H_delay_2/H_delay_3}"
expect shortfall_next 1 "^reason${tab}rejected${tab}func${tab}h_a/D${tab}shortfall.*keeps T7 at [0-9.]+, above its limit"

prepare shortfall_realized
replace schedule.tsv "$shortfall" "${shortfall/realized=0.0300/realized=0.1000}"
expect shortfall_realized 1 "^reason${tab}rejected${tab}func${tab}h_a/D${tab}shortfall.*realized shift of H is 0.03"

prepare shortfall_no_menu
rm "$dir/menu.tsv"
expect shortfall_no_menu 1 "^reason${tab}could-not-check${tab}func${tab}h_a/D${tab}shortfall.*no menu was given"

# Judge the realization limit of node H for the term T6 of h_a/D. H_delay_3
# (0.50 ns) clears T6 and takes T7 below zero, and the no-edit and
# H_delay_2 steps leave T6 failing.
menu_case() {
  prepare "$1"
  line option H_delay_3 H add_delay 0.5000 0.2150 1 0.0500 7.2576 insert_buffer >> "$dir/menu.tsv"
  replace schedule.tsv "$shortfall" "$(line certificate C4 shortfall -0.4060 \
    "target meets the pin; node=H target=0.4574 realized=0.0300 next=H_delay_2 breaks no limit, edits not applied; $2")"
}
menu_case menu "menu node=H term=T6 value=-0.4060 options=no-edit:short,H_delay_2:short,H_delay_3:breaks:T7"
expect menu 0 "^reason${tab}upheld${tab}func${tab}h_a/D${tab}shortfall${tab}C4.*3 options of H checked"

menu_case menu_fanout "menu node=H term=T6 value=-0.4060 options=no-edit:short,H_delay_2:short,H_delay_3:breaks:T7,H_wide:fanout"
line option H_wide H add_delay 0.5000 0.2150 9 0.0500 7.2576 insert_buffer >> "$dir/menu.tsv"
expect menu_fanout 0 "^reason${tab}upheld${tab}func${tab}h_a/D${tab}shortfall${tab}C4"

menu_case menu_slew "menu node=H term=T6 value=-0.4060 options=no-edit:short,H_delay_2:short,H_delay_3:breaks:T7,H_slow:slew"
line option H_slow H add_delay 0.5000 0.2150 1 0.2000 7.2576 insert_buffer >> "$dir/menu.tsv"
expect menu_slew 0 "^reason${tab}upheld${tab}func${tab}h_a/D${tab}shortfall${tab}C4"

menu_case menu_bound "menu node=H term=T6 value=-0.4060 options=no-edit:short,H_delay_2:short,H_delay_3:breaks:T7,H_far:bound"
line option H_far H add_delay 0.6500 0.2800 1 0.0500 7.2576 insert_buffer >> "$dir/menu.tsv"
expect menu_bound 0 "^reason${tab}upheld${tab}func${tab}h_a/D${tab}shortfall${tab}C4"

menu_case menu_dont_touch "menu node=H term=T6 value=-0.4060 options=no-edit:short,H_delay_2:short,H_delay_3:breaks:T7,H_share:dont_touch:D"
line option H_share H resize 0.5000 0.2150 1 0.0500 0.0000 replace_cell >> "$dir/menu.tsv"
line disturb H_share D 0.0200 0.0090 >> "$dir/menu.tsv"
expect menu_dont_touch 0 "^reason${tab}upheld${tab}func${tab}h_a/D${tab}shortfall${tab}C4"

# Check a full leaf against the loads of the net in the block: clk_r drives
# eight flip-flops, so one more pin overfills it, and clk_g drives two
leaf_case() {
  menu_case "$1" "menu node=H term=T6 value=-0.4060 options=no-edit:short,H_delay_2:short,H_delay_3:breaks:T7,H_move:leaf:$2"
  for file in graph.tsv menu.tsv; do
    sed -i -e 's/^\(format\tnsukka-skew-[a-z]*\)\t1$/\1\t2/' "$dir/$file"
  done
  sed -i -e "s/^\(option\t.*\)$/\1\t-\t0/" "$dir/menu.tsv"
  line option H_move H move 0.5000 0.2150 8 0.0500 0.0000 "move h_a/CLK $2" "$2" 1 >> "$dir/menu.tsv"
  line leaf clk_r 0 >> "$dir/graph.tsv"
  line leaf clk_g 6 >> "$dir/graph.tsv"
}
leaf_case menu_leaf clk_r
expect menu_leaf 0 "^reason${tab}upheld${tab}func${tab}h_a/D${tab}shortfall${tab}C4"
leaf_case menu_leaf_free clk_g
expect menu_leaf_free 1 "^reason${tab}rejected${tab}func${tab}h_a/D${tab}shortfall.*H_move adds 1 loads to clk_g, which has 2 in the block"

# Reject a menu clause that leaves out an option, one whose option clears the
# term it calls short, and one whose option does not break the named term
menu_case menu_unlisted "menu node=H term=T6 value=-0.4060 options=no-edit:short,H_delay_3:breaks:T7"
expect menu_unlisted 1 "^reason${tab}rejected${tab}func${tab}h_a/D${tab}shortfall.*option H_delay_2 of H is not listed"
menu_case menu_short_false "menu node=H term=T6 value=-0.4060 options=no-edit:short,H_delay_2:short,H_delay_3:short"
expect menu_short_false 1 "^reason${tab}rejected${tab}func${tab}h_a/D${tab}shortfall.*H_delay_3 takes T6 to 0.04"
menu_case menu_breaks_false "menu node=H term=T6 value=-0.4060 options=no-edit:short,H_delay_2:short,H_delay_3:breaks:T9"
expect menu_breaks_false 1 "^reason${tab}rejected${tab}func${tab}h_a/D${tab}shortfall.*H_delay_3 keeps T9 at"
menu_case menu_fanout_false "menu node=H term=T6 value=-0.4060 options=no-edit:short,H_delay_2:short,H_delay_3:fanout"
expect menu_fanout_false 1 "^reason${tab}rejected${tab}func${tab}h_a/D${tab}shortfall.*H_delay_3 is not dropped for fanout"

# Give a withheld edit its own verdict, which fails the run, and reject one
# whose option does not clear the term
menu_case withheld "withheld node=H term=T6 option=H_delay_3 value=0.0405"
expect withheld 1 "^reason${tab}withheld${tab}func${tab}h_a/D${tab}shortfall${tab}C4.*H_delay_3 at H would take T6 from -0.40[0-9]* to 0.04"
menu_case withheld_false "withheld node=H term=T6 option=H_delay_2 value=0.0405"
expect withheld_false 1 "^reason${tab}rejected${tab}func${tab}h_a/D${tab}shortfall.*option H_delay_2 leaves T6 at -0.03"

# Write the inputs as the trim step exports them with a hold guard: every
# passing hold term less the guard, down to zero, and C1 printed on that
guarded() {
  local guard=$1 id check mode pin launch point capture end slack new t2
  prepare "$2"
  while IFS=$tab read -r id check mode pin launch point capture end slack; do
    new=$(awk -v s="$slack" -v g="$guard" 'BEGIN { v = s - g; printf "%.4f", (v > 0 ? v : 0) }')
    replace graph.tsv "$(line term "$id" "$check" "$mode" "$pin" "$launch" "$point" "$capture" "$end" "$slack" 0.0000)" \
                      "$(line term "$id" "$check" "$mode" "$pin" "$launch" "$point" "$capture" "$end" "$new" 0.0000)"
    [ "$id" = T2 ] && t2=$new
  done <<EOF
$(line T2 hold test g_x/D R r_a G g_x 0.2168)
$(line T3 hold func g_x/D R r_e G g_x 0.2096)
$(line T10 hold func g_z/D R r_f G g_z 0.3671)
$(line T11 gating_hold func icg/GATE R r_m K icg 1.0363)
EOF
  replace graph.tsv "$(line param hold_weight 1.0000)" "$(line param hold_weight 1.0000)"$'\n'"$(line param hold_guard "$guard")"
  replace schedule.tsv "$(line member C1 T2 2.0106 0.2168 0.4500)" "$(line member C1 T2 2.0106 "$t2" 0.4500)"
  replace schedule.tsv "$(line certificate C1 cycle -0.1935 nodes=G,R)" \
    "$(line certificate C1 cycle "$(awk -v s="$t2" 'BEGIN { printf "%.4f", -0.6294 + 2.0106 * s }')" nodes=G,R)"
}

# Drop the graph's hold guard, or set it, leaving the guarded slacks
unguard() {
  replace graph.tsv "$(line param hold_guard "$1")" "${2:+$(line param hold_guard "$2")}"
}

# A delay at G (0.30 ns slow, 0.15 ns fast) takes T3 below zero only from
# its guarded slack: 0.2096 - 0.065 - 1.05 * 0.15 < 0 < 0.2096 - 1.05 * 0.15
guard_shortfall() {
  guarded 0.0650 "$1"
  line option G_delay_1 G add_delay 0.3000 0.1500 1 0.0500 7.2576 insert_buffer >> "$dir/menu.tsv"
  replace schedule.tsv "$(line reason func g_x/D cycle C1)" "$(line reason func g_x/D shortfall C8)"
  line certificate C8 shortfall -0.6294 "target beyond the menu; $2" >> "$dir/schedule.tsv"
}
next_clause="node=G target=0.6625 realized=0.0000 next=G_delay_1 breaks=T3 (-0.0124 below limit 0.0000)"
menu_clause="menu node=G term=T1 value=-0.6294 options=G_delay_1:breaks:T3"
guard_shortfall hold_guard_next "$next_clause"
expect hold_guard_next 0 "^reason${tab}upheld${tab}func${tab}g_x/D${tab}shortfall${tab}C8"
guard_shortfall hold_guard_next_unguarded "$next_clause"
unguard 0.0650
expect hold_guard_next_unguarded 1 "^reason${tab}rejected${tab}func${tab}g_x/D${tab}shortfall.*keeps T3 at 0.05[0-9]*, above its limit"
guard_shortfall hold_guard_menu "$menu_clause"
expect hold_guard_menu 0 "^reason${tab}upheld${tab}func${tab}g_x/D${tab}shortfall${tab}C8"
guard_shortfall hold_guard_menu_unguarded "$menu_clause"
unguard 0.0650
expect hold_guard_menu_unguarded 1 "^reason${tab}rejected${tab}func${tab}g_x/D${tab}shortfall.*G_delay_1 keeps T3 at"

# A cycle at ratio 0.30 holds on T2's guarded slack and not on its timed one:
# -0.6294 + 3.0159 * 0.1518 = -0.1716, and -0.6294 + 3.0159 * 0.2168 = 0.0244
guard_cycle() {
  guarded 0.0650 "$1"
  replace graph.tsv "$(line node G group clk_g 0.4144 0.1633 -0.3000 0.5000 0.4000 0.5500 0 core_clk)" \
                    "$(line node G group clk_g 0.4144 0.1633 -0.3000 0.5000 0.3000 0.5500 0 core_clk)"
  replace schedule.tsv "$(line member C1 T2 2.0106 0.1518 0.4500)" "$(line member C1 T2 3.0159 0.1518 0.3000)"
  replace schedule.tsv "$(line certificate C1 cycle -0.3242 nodes=G,R)" "$(line certificate C1 cycle -0.1716 nodes=G,R)"
}
guard_cycle hold_guard_cycle
expect hold_guard_cycle 0 "^reason${tab}upheld${tab}func${tab}g_x/D${tab}cycle${tab}C1${tab}-0.1716${tab}-0.171[5-8]"
guard_cycle hold_guard_cycle_unguarded
unguard 0.0650
expect hold_guard_cycle_unguarded 1 "^reason${tab}rejected${tab}func${tab}g_x/D${tab}cycle${tab}C1${tab}-0.1716${tab}0.024"
guard_cycle hold_guard_cycle_zero
unguard 0.0650 0.0000
expect hold_guard_cycle_zero 1 "^reason${tab}rejected${tab}func${tab}g_x/D${tab}cycle${tab}C1${tab}-0.1716${tab}0.024"

# A gating check cycle at K, ratio 0.60, that holds only on the gating hold
# term's guarded slack: -0.9830 + 1.5079 * (1.0363 - 0.40) = -0.0235
guard_gating() {
  guarded 0.4000 "$1"
  replace schedule.tsv "$(line reason func icg/GATE latency_cap C2)" "$(line reason func icg/GATE cycle C9)"
  line certificate C9 cycle -0.0235 nodes=K,R >> "$dir/schedule.tsv"
  line member C9 T4 1.0000 -0.9830 "" >> "$dir/schedule.tsv"
  line member C9 T11 1.5079 0.6363 0.6000 >> "$dir/schedule.tsv"
}
guard_gating hold_guard_gating
expect hold_guard_gating 0 "^reason${tab}upheld${tab}func${tab}icg/GATE${tab}cycle${tab}C9${tab}-0.0235${tab}-0.02[0-9]"
guard_gating hold_guard_gating_unguarded
unguard 0.4000
expect hold_guard_gating_unguarded 1 "^reason${tab}rejected${tab}func${tab}icg/GATE${tab}cycle${tab}C9${tab}-0.0235${tab}0.5[0-9]"

# Stop the guard at zero: a guard of 0.25 ns leaves T2 nothing, so C1 sums
# to T1 alone
guarded 0.2500 hold_guard_floor
expect hold_guard_floor 0 "^reason${tab}upheld${tab}func${tab}g_x/D${tab}cycle${tab}C1${tab}-0.6294${tab}-0.629[0-9]"

# A zero guard changes nothing, and a malformed one stops the script
prepare hold_guard_zero
replace graph.tsv "$(line param hold_weight 1.0000)" "$(line param hold_weight 1.0000)"$'\n'"$(line param hold_guard 0.0000)"
expect hold_guard_zero 0 "^summary${tab}5 upheld, 0 withheld, 0 rejected, 0 could not be checked, 0 failing"
guarded 0.0650 hold_guard_negative
unguard 0.0650 -0.0650
expect hold_guard_negative 2 "hold_guard"
guarded 0.0650 hold_guard_word
unguard 0.0650 guard
expect hold_guard_word 2 "hold_guard"

# Reject an unscheduled reason at a scheduled register
prepare unscheduled_false
replace schedule.tsv "$(line reason func g_x/D cycle C1)" "$(line reason func g_x/D unscheduled -)"
expect unscheduled_false 1 "^reason${tab}rejected${tab}func${tab}g_x/D${tab}unscheduled.*capture point g_x"

# Reject an unscheduled reason at a register that the graph, with escaped
# brackets, puts in a scheduled node
prepare escaped_node
line node X group clk_x 0.4000 0.1600 -0.2000 0.2000 0.4000 0.6000 0 core_clk >> "$dir/graph.tsv"
replace graph.tsv "$(line term T8 setup func "r_c[0]/D" R r_b R "r_c[0]" -0.3141 0.0000)" \
                  "$(line term T8 setup func 'r_c\[0\]/D' R r_b X 'r_c\[0\]' -0.3141 0.0000)"
replace schedule.tsv "$(line pin func "r_c[0]/D" setup -0.3141 -0.3141)" "$(line pin func 'r_c\[0\]/D' setup -0.3141 -0.3141)"
replace schedule.tsv "$(line reason func "r_c[0]/D" unscheduled "")" "$(line reason func 'r_c\[0\]/D' unscheduled "")"
expect escaped_node 1 "^reason${tab}rejected${tab}func${tab}r_c.*unscheduled.*lie in different nodes"

# Fail on a failing endpoint without a reason
prepare uncovered
replace schedule.tsv "$(line reason func "r_c[0]/D" unscheduled "")" ""
expect uncovered 1 "^uncovered${tab}func${tab}r_c\[0\]/D${tab}setup"

# Fail on terms and paths that cannot be checked
prepare unknown_term
replace schedule.tsv "$(line member C1 T2 2.0106 0.2168 0.4500)" "$(line member C1 T99 2.0106 0.2168 0.4500)"
expect unknown_term 1 "^reason${tab}could-not-check${tab}func${tab}g_x/D${tab}cycle.*unknown term T99"

prepare no_path
replace graph.tsv "$(line term T1 setup func g_x/D R r_a G g_x -0.6294 0.0000)" \
                  "$(line term T1 setup func g_x/D R r_b G g_x -0.6294 0.0000)"
expect no_path 1 "^reason${tab}could-not-check${tab}func${tab}g_x/D${tab}cycle.*no constrained path"

# Fail on missing or malformed input
prepare missing_schedule
rm "$dir/schedule.tsv"
expect missing_schedule 2 "cannot read .*schedule.tsv"

prepare graph_fields
replace graph.tsv "$(line term T3 hold func g_x/D R r_e G g_x 0.2096 0.0000)" "$(line term T3 hold func g_x/D R r_e G g_x 0.2096)"
expect graph_fields 2 "graph.tsv:[0-9]+: term has 9 fields, expected 10"

prepare graph_version
replace graph.tsv "$(line format nsukka-skew-graph 1)" "$(line format nsukka-skew-graph 3)"
expect graph_version 2 "expected header"

prepare bad_number
replace schedule.tsv "$(line member C3 T5 1.0000 -0.4060 "")" "$(line member C3 T5 one -0.4060 "")"
expect bad_number 2 "multiplier 'one' is not a number"

prepare bad_ratio
replace schedule.tsv "$(line member C1 T2 2.0106 0.2168 0.4500)" "$(line member C1 T2 2.0106 0.2168 0.45,0.40,0.50)"
expect bad_ratio 2 "ratio '0.45,0.40,0.50' is not one or two numbers"

prepare unknown_record
line bogus C1 >> "$dir/schedule.tsv"
expect unknown_record 2 "unknown record type 'bogus'"

prepare port_twice
line port din >> "$dir/graph.tsv"
line port din >> "$dir/graph.tsv"
expect port_twice 2 "port din named twice"

prepare choice_twice
line choice H H_delay_2 0.4200 0.1806 "insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins h_a/CLK" \
  >> "$dir/schedule.tsv"
expect choice_twice 2 "node H has two choices"

prepare schedule_error
replace schedule.tsv "$(line summary status ok)" "$(line summary status error)"
expect schedule_error 2 "schedule status is 'error'"

prepare missing_mode
echo "test: missing_mode"
"$root/confirm/confirm.sh" --netlist "$dir/block.v" --top confirm_block \
  --graph "$dir/graph.tsv" --schedule "$dir/schedule.tsv" --out "$dir/out" --sdc func="$dir/func.sdc" \
  --spef-slow "$dir/block_slow.spef" --spef-fast "$dir/block_fast.spef" > "$dir/confirm.log" 2>&1
if [ $? = 2 ] && grep -q "mode test, which has no SDC" "$dir/confirm.log"; then
  passed=$((passed + 1)); echo "test: missing_mode passed"
else
  failed=$((failed + 1)); missed+=(missing_mode); echo "test: missing_mode failed"
fi

# Fail when the timer cannot load the block
prepare black_box
replace block.v "  sg13g2_dfrbpq_1 r_f (.CLK(clk_r), .D(din), .RESET_B(rst_n), .Q(f_q));" \
                "  sg13g2_dfrbpq_7 r_f (.CLK(clk_r), .D(din), .RESET_B(rst_n), .Q(f_q));"
expect black_box 2 "sta failed"

prepare sdc_error
echo "set_input_delay 0.1 -clok core_clk [get_ports din]" >> "$dir/func.sdc"
expect sdc_error 2 "sta failed"

prepare sdc_warning
echo "set_input_delay 0.1 -clock no_such_clock [get_ports din]" >> "$dir/func.sdc"
expect sdc_warning 2 "warning in the constraints"

# Uphold what the engine itself writes for the test block
engine=${SKEW_ENGINE:-$root/build/engine/skew_engine}
prepare engine_round_trip
if [ -x "$engine" ] && "$engine" --graph "$dir/graph.tsv" --menu "$dir/menu.tsv" --out "$dir/schedule.tsv" \
     > "$dir/engine.log" 2>&1; then
  expect engine_round_trip 0 "^summary${tab}[0-9]+ upheld, 0 withheld, 0 rejected, 0 could not be checked, 0 failing"
else
  echo "test: engine_round_trip failed (no schedule from $engine, build the engine first)"
  failed=$((failed + 1))
  missed+=(engine_round_trip)
fi

# Uphold the realization limits that the engine writes without edits, with
# caps that bind nothing and the H_delay_3 option of the menu cases
prepare engine_no_edits
replace graph.tsv "$(line param latency_max 0.6000)" "$(line param latency_max 2.0000)"
replace graph.tsv "$(line param spread_max 0.1500)" "$(line param spread_max 2.0000)"
line option H_delay_3 H add_delay 0.5000 0.2150 1 0.0500 7.2576 insert_buffer >> "$dir/menu.tsv"
if [ -x "$engine" ] && "$engine" --graph "$dir/graph.tsv" --menu "$dir/menu.tsv" --out "$dir/schedule.tsv" --no-edits \
     > "$dir/engine.log" 2>&1 && grep -q "; menu node=H term=T6 " "$dir/schedule.tsv"; then
  expect engine_no_edits 0 "^summary${tab}[0-9]+ upheld, 0 withheld, 0 rejected, 0 could not be checked, 0 failing"
else
  echo "test: engine_no_edits failed (no menu limit at H from $engine --no-edits)"
  failed=$((failed + 1))
  missed+=(engine_no_edits)
fi

echo "$passed passed, $failed failed"
if [ $failed -gt 0 ]; then
  echo "missed: ${missed[*]}"
  exit 1
fi
exit 0
