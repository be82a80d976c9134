# one signal wire moved up to M8, which carries only supply
/^NETS / { in_nets = 1 }
/^END NETS/ { in_nets = 0 }
in_nets && !done && / NEW M3 / {
    sub(/ NEW M3 /, " NEW M8 ")
    done = 1
}
{ print }
