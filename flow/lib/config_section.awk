# Prints the named sections of a flow configuration, for a stage's key.
# Sections start at a comment line in capitals; HEADER is what comes first.
BEGIN {
    count = split(sections, names, ",")
    for (i = 1; i <= count; i++) {
        keep[names[i]] = 1
    }
    part = "HEADER"
}

/^# [A-Z][A-Z ]*$/ {
    part = substr($0, 3)
}

part in keep
