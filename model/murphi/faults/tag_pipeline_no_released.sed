# expect: deadlock
s/return lane\.tags\[s\]\.released &/return (isundefined(lane.tags[s].last) | lane.tags[s].last >= INDICES \/ 2) \&/
/next\.tags\[t\]\.released := true;/d
/undefine next\.tags\[t\]\.last;/d
