set entry [lindex $argv 0]

# MUTANT COPY

yosys copy top_lane_queue lane_mutant
yosys splitnets lane_mutant/w:write_waiting

# Reload mux of the entry's waiting slack, found by its condition bit and its source line.
# A moved line or a renamed signal leaves no match, and the count check then stops the run.
set line63 {lane_mutant/a:src=*top_lane_queue.sv:63.*}
yosys select -set condition "lane_mutant/w:write_waiting?${entry}?" {%co:+[S]} {lane_mutant/t:$mux} %i $line63 %i
yosys select -assert-count 1 @condition
set cell [lindex [split [string trim [yosys tee -q -s result.string select -list @condition]] /] 1]

# CONDITION STUCK AT 1

yosys mutate -mode const1 -module lane_mutant -cell $cell -port S -portbit 0
yosys select -assert-count 5 {lane_mutant/w:write_waiting*} {%co:+[S]} {lane_mutant/t:$mux} %i $line63 %i
