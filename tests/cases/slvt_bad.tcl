# every other low-threshold cell becomes its super-low-threshold twin
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [incr index] % 2} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}
