# a copy of a routed database in which one spare cell has lost its dont_touch, as a stage that
# lifted it and never set it again would leave it
foreach name {SPARE_EDIT_DB SPARE_EDIT_OUT SPARE_EDIT_CELL} {
    if {![info exists ::env($name)]} {
        puts "spare_protection_bad: $name is not set"
        exit 1
    }
}
read_db $::env(SPARE_EDIT_DB)
set inst [[ord::get_db_block] findInst $::env(SPARE_EDIT_CELL)]
if {$inst eq "NULL" || ![$inst isDoNotTouch]} {
    puts "spare_protection_bad: no dont_touch cell $::env(SPARE_EDIT_CELL) in $::env(SPARE_EDIT_DB)"
    exit 1
}
$inst setDoNotTouch 0
write_db $::env(SPARE_EDIT_OUT)
puts "spare_protection_bad: $::env(SPARE_EDIT_OUT) with $::env(SPARE_EDIT_CELL) no longer dont_touch"
