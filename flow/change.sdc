create_clock -name virtual -period 8.68
