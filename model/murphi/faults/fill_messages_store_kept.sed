# expect: frame store response with no request outstanding
/^rule "core reset"/,/^end;/{/reset_store();/d}
