# ==============================================================================
# shift_model_tables.awk    Damaged copy of a timing model for the -bad checks
# ==============================================================================
#
# awk -v pin=NAME -v kind=TIMING_TYPE -v delta=PS -f shift_model_tables.awk MODEL
#
# Prints the model with DELTA ps added to every value of the tables of one
# timing type (such as setup_rising) at one pin. Exits 1 when it changed no
# value, so that a damaged case is never the undamaged model.

index($0, "pin(\"" pin "\")") { inside = 1 }
inside && index($0, "timing_type : " kind) { table = 1 }
table && /^ (values\(|")/ {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
        out = out substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) + delta)
        line = substr(line, RSTART + RLENGTH)
    }
    $0 = out line
    changed++
}
table && /^      }$/ { table = 0 }
inside && /^    }$/ { inside = 0 }
{ print }
END { if (!changed) exit 1 }
