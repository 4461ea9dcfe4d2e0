source [file join [file dirname [info script]] settings.tcl]

# One corner a session, because with several loaded the model of the fast corner gets the slow
# clock-to-output.
set corner $env(VIEWS_CORNER)
set out $env(VIEWS_OUT)
file mkdir $out/lib $out/spef $out/check

read_db $env(VIEWS_FROM)/final.odb
foreach lib [concat $env(VIEWS_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
set top [[ord::get_db_block] getName]

# MODEL CONSTRAINTS
# The functional constraints as written out for the hand-off, less the driving cell of the clock ports.
# The model writer counts that cell into every arc, so the top would count its own clock driver twice.
set clock_ports {}
set input [open $env(VIEWS_SDC)]
set lines [split [read $input] "\n"]
close $input
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]} $line -> port]} {
    lappend clock_ports $port
  }
}
set model_sdc $out/check/model_$corner.sdc
set output [open $model_sdc w]
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]} $line -> port] && $port in $clock_ports} continue
  puts $output $line
}
close $output
read_sdc $model_sdc

# PARASITICS
# The kit's extraction rules have one model, so the wires are the same at every corner.
extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $out/spef/${top}_$corner.spef
read_spef $out/spef/${top}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${top}_$corner $out/lib/${top}_$corner.lib

# PORT REPORT
# The block's own paths at a few ports of each interface, for the model check. The model's setup and
# hold arcs carry the derates, and its clock-to-output arcs leave them to the top, so the outputs are
# reported without them.
set sample_inputs  {tp_cap_valid tp_cap_data[3] tp_wc_tag[2] nq_cqe_valid nq_cqe_data[100]
                    nq_prp_req_addr[7] ring_in_valid ring_in_data[5]}
set sample_outputs {tp_cap_ready tp_wr_data[17] tp_wc_ready nq_sqe_valid nq_sqe_data[5]
                    nq_prp_rsp_data[20] ring_out_valid ring_out_data[3]}
set report $out/check/ports_$corner.rpt
file delete $report
foreach port $sample_inputs {
  foreach side {max min} {
    report_checks -from [get_ports $port] -path_delay $side -fields {slew} -digits 3 >> $report
  }
}
unset_timing_derate
foreach port $sample_outputs {
  foreach side {max min} {
    report_checks -to [get_ports $port] -path_delay $side -fields {slew cap} -digits 3 >> $report
  }
}
