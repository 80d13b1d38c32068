#===============================================================================
# picture_mvg.tcl: die coordinates and text for MVG pictures
#===============================================================================

# Pixel coordinates from the globals left, head, scale, die_x0 and die_y1
proc px {x} {
    global left scale die_x0
    return [format %.1f [expr {$left + ($x - $die_x0) * $scale}]]
}

proc py {y} {
    global head scale die_y1
    return [format %.1f [expr {$head + ($die_y1 - $y) * $scale}]]
}

proc mvg_text {x y size anchor colour string {angle 0}} {
    set string [string map {\\ "" \" ""} $string]
    return "push graphic-context\ntranslate $x,$y\nrotate $angle\nfill $colour\nfont-size $size\ntext-anchor $anchor\ntext 0,0 \"$string\"\npop graphic-context"
}
