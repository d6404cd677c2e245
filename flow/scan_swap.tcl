set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

# collect first, since the swap replaces instances
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQN* [$master getName]]} {
    lappend flops $inst
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}

# same name and nets, with SE on scan_en and SI open until stitching
foreach inst $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
}
puts "scan flops: [llength $flops]"

# Gates that synthesis inferred on register enables come with their test enable tied low. Each is moved to
# scan_en, since a gate left closed in scan shift would stop the flops behind it.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr moved
  }
}
puts "clock gates put on scan_en: $moved"
