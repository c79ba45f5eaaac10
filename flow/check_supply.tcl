# SUPPLY CONNECTIONS
# Every supply pin of every instance must be on its net.
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      utl::warn FLW 30 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 31 "$unconnected supply pins unconnected"
}
