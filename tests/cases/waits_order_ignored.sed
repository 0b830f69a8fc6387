s/^  assign front = with_credit \& waiting;$/  assign front = '0;/
