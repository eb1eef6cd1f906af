# repair and port buffers since the grid was built
global_connect
