# Database with one cell moved
read_db $::env(FINGERPRINT_DB)
set block [ord::get_db_block]

# Move the first logic cell by one site
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match *FILLER* [[$inst getMaster] getName]] && ![string match *DECAP* [[$inst getMaster] getName]]} break
}
lassign [$inst getLocation] x y
set site [[[lindex [$block getRows] 0] getSite] getWidth]
$inst setLocation [expr {$x + $site}] $y
puts "selftest: moved [$inst getName] ([[$inst getMaster] getName]) from $x $y by one site"
write_db $::env(FINGERPRINT_FAULT)
