// Port B bus of each table, for the table manager and the harnesses that wire its tables.
// The including module declares LANES, LOG_COPIES, LOG_BASE, OUTPUT_BASE, BUSES and B_UNIT_BUSES.
function integer bus_of(input integer index);
    if (B_UNIT_BUSES == 0)
        bus_of = index % BUSES;
    else if (index < LOG_BASE)
        bus_of = index % LANES;
    else if (index < OUTPUT_BASE)
        bus_of = LANES + (index - LOG_BASE) / LOG_COPIES;
    else
        bus_of = LANES + 2;
endfunction
