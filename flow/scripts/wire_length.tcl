proc wire_length {decoder wire} {
  $decoder begin $wire
  set length 0
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        lassign $point x y
        lassign $previous previous_x previous_y
        set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set previous [$wire getCoord [$decoder getJunctionValue]]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  return $length
}
