# cells added by repair after the grid was built get their supplies here
global_connect
