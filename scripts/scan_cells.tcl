# ====================================================================
# scan_cells.tcl   Gate-level cell models written from Liberty
# ====================================================================

# Clock gates and physical cells are written here, because Liberty
# gives the first only as a state table and the second no function.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set out_file $::env(CELLS_OUT)
set raw_file $out_file.raw

# --------------------------------------------------------------------
# Liberty functions
# --------------------------------------------------------------------

foreach vt {LVT SLVT RVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set found [glob $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*]
        yosys read_liberty -ignore_miss_func [lindex $found 0]
    }
}
yosys write_verilog -noattr $raw_file

# Every flip-flop output changes 10 ps after its edge, so that a flop
# behind a deeper zero-delay clock tree never takes its neighbour's new
# value, whatever order the simulator gives events of one time step.
set file [open $raw_file]
set text [read $file]
close $file
file delete $raw_file
regsub -all -line {^(\s+(?:else )?(?:if \([^)]*\) )?[A-Za-z_][A-Za-z0-9_]* )<= } $text {\1<= #0.01 } text

# --------------------------------------------------------------------
# Clock gates and physical cells
# --------------------------------------------------------------------

set extra {}
foreach vt {L SL R} {
    set lef [open $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    foreach line [split [read $lef] \n] {
        if {![regexp {^MACRO\s+(\S+)} $line -> cell]} {
            continue
        }
        if {[string match ICG* $cell]} {
            append extra "module $cell (input CLK, input ENA, input SE, output GCLK);\n"
            append extra "    reg open;\n"
            append extra "    always @(*) if (!CLK) open = ENA | SE;\n"
            append extra "    assign GCLK = CLK & open;\n"
            append extra "endmodule\n"
        } elseif {[regexp {^(DECAP|FILLER|TAPCELL)} $cell]} {
            append extra "module $cell ();\nendmodule\n"
        }
    }
    close $lef
}

set file [open $out_file w]
puts $file "`timescale 1ns/1ps"
puts $file $text
puts $file $extra
close $file
puts "cell models written to $out_file"
