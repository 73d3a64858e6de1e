# ==========================================================================
# strip_routes.awk : a DEF with the routes of its signal nets taken out
# ==========================================================================
/^NETS /                           { nets = 1 }
/^END NETS/                        { nets = 0 }
nets && /^ *(\+ ROUTED|NEW) /      { if ($0 ~ /;[ \t]*$/) print "    ;"; next }
nets && /\+ ROUTED/                { sub(/\+ ROUTED.*/, (($0 ~ /;[ \t]*$/) ? ";" : "")) }
                                   { print }
