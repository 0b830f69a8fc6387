s/^      offer\[t\] = eligible\[t\] & ~|(eligible & same_requester\[t\] & older\[t\]);$/      offer[t] = eligible[t] \& ~|(eligible \& same_requester[t] \& ((INFLIGHT_ENTRIES'(1) << t) - 1));/
