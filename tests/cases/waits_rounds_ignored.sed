s/^    first = request & waiting;$/    first = '0;/
