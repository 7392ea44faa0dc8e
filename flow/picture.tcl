# Layout picture of the final block for the README
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $run_dir/final/$design.def
save_image -width 700 runs/images/akikiki_cmd_routed.png
