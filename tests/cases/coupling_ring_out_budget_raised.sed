/ring_out\[\*\]/s/-max 440/-max 704/
