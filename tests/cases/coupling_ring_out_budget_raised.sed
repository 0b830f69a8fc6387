/ring_out\[\*\]/s/-max 440/-max 720/
