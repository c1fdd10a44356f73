check,instance,group,ports,slack,port,scene,outside,inside,budget,margin,over
setup,u_engine0,hin_*,450,545.7,hin_data[320],func SS,257.6,145.7,250,-7.6,1
setup,u_engine0,hout_*,514,269.4,hout_data[27],func SS,479.2,221.4,250,-229.2,249
setup,u_engine0,cfg_* in,14,508.8,cfg_freeze,func SS,276.7,184.5,250,-26.7,1
setup,u_engine0,cfg_* out,33,512.3,cfg_ring_valid,func SS,267.0,190.7,250,-17.0,1
setup,u_engine0,rst_n,1,602.8,rst_n,func SS,196.4,170.8,250,53.6,0
setup,u_engine0,scan in,4,293.0,scan_in[0],func SS,541.0,136.0,250,-291.0,4
setup,u_engine0,scan_out,4,274.5,scan_out[1],func SS,383.4,312.1,250,-133.4,4
setup,u_engine1,hin_*,514,238.2,hin_data[350],func SS,576.4,155.3,250,-326.4,409
setup,u_engine1,hout_*,514,262.6,hout_data[392],func SS,469.3,238.1,250,-219.3,3
setup,u_engine1,cfg_* in,14,161.8,cfg_freeze,func SS,618.3,189.9,250,-368.3,1
setup,u_engine1,cfg_* out,33,173.2,cfg_ring_valid,func SS,606.7,190.2,250,-356.7,32
setup,u_engine1,rst_n,1,638.5,rst_n,func SS,163.8,167.7,250,86.2,0
setup,u_engine1,scan in,4,153.2,scan_in[1],func SS,656.6,160.2,250,-406.6,4
setup,u_engine1,scan_out,4,146.2,scan_out[2],func SS,565.6,258.2,250,-315.6,4
setup,u_engine2,hin_*,514,233.5,hin_data[392],func SS,590.7,145.8,250,-340.7,3
setup,u_engine2,hout_*,514,158.1,hout_data[281],func SS,587.9,207.0,250,-337.9,480
setup,u_engine2,cfg_* in,14,137.7,cfg_freeze,func SS,640.5,191.7,250,-390.5,1
setup,u_engine2,cfg_* out,33,202.9,cfg_ring_valid,func SS,573.2,193.9,250,-323.2,32
setup,u_engine2,rst_n,1,628.2,rst_n,func SS,170.7,171.1,250,79.3,0
setup,u_engine2,scan in,4,216.8,scan_in[0],func SS,609.0,144.2,250,-359.0,4
setup,u_engine2,scan_out,4,121.7,scan_out[3],func SS,621.2,227.1,250,-371.2,4
setup,u_engine3,hin_*,514,286.8,hin_data[0],func SS,539.0,144.2,250,-289.0,107
setup,u_engine3,hout_*,450,349.5,hout_data[375],func SS,417.8,202.6,250,-167.8,253
setup,u_engine3,cfg_* in,14,557.7,cfg_freeze,func SS,227.7,184.6,250,22.3,0
setup,u_engine3,cfg_* out,33,624.4,cfg_ring_valid,func SS,152.6,193.0,250,97.4,0
setup,u_engine3,rst_n,1,610.5,rst_n,func SS,190.8,168.7,250,59.2,0
setup,u_engine3,scan in,4,154.5,scan_in[3],func SS,643.7,171.8,250,-393.7,4
setup,u_engine3,scan_out,4,164.2,scan_out[3],func SS,510.3,224.1,250,-260.3,4
hold,u_engine0,hin_*,450,35.0,hin_data[8],func FF,7.3,35.7,0,7.3,0
hold,u_engine0,hout_*,514,69.2,hout_data[504],func SS,16.2,237.5,0,16.2,0
hold,u_engine0,cfg_* in,14,63.5,cfg_ring_address[2],func FF,21.3,50.2,0,21.3,0
hold,u_engine0,cfg_* out,33,62.9,cfg_ring_data[0],func SS,25.4,95.6,0,25.4,0
hold,u_engine0,rst_n,1,74.4,rst_n,func FF,31.1,51.3,0,31.1,0
hold,u_engine0,scan in,4,189.9,scan_in[1],func FF,149.4,48.4,0,149.4,0
hold,u_engine0,scan_out,4,172.5,scan_out[2],func FF,118.2,66.1,0,118.2,0
hold,u_engine1,hin_*,514,54.1,hin_data[64],func FF,18.4,43.7,0,18.4,0
hold,u_engine1,hout_*,514,63.5,hout_data[0],func FF,24.7,58.8,0,24.7,0
hold,u_engine1,cfg_* in,14,66.8,cfg_offset[0],func FF,23.9,50.9,0,23.9,0
hold,u_engine1,cfg_* out,33,92.6,cfg_ring_data[0],func FF,60.8,39.8,0,60.8,0
hold,u_engine1,rst_n,1,58.9,rst_n,func FF,18.0,48.9,0,18.0,0
hold,u_engine1,scan in,4,213.3,scan_in[0],shift FF,174.4,46.8,0,174.4,0
hold,u_engine1,scan_out,4,245.1,scan_out[3],func FF,201.2,51.9,0,201.2,0
hold,u_engine2,hin_*,514,35.6,hin_data[361],func FF,6.0,45.2,0,6.0,0
hold,u_engine2,hout_*,514,90.6,hout_data[0],func FF,38.2,60.4,0,38.2,0
hold,u_engine2,cfg_* in,14,57.1,cfg_ring_address[6],func FF,14.6,55.9,0,14.6,0
hold,u_engine2,cfg_* out,33,98.1,cfg_ring_data[0],func FF,67.0,39.1,0,67.0,0
hold,u_engine2,rst_n,1,61.5,rst_n,func FF,18.9,50.7,0,18.9,0
hold,u_engine2,scan in,4,152.8,scan_in[3],func FF,119.2,41.6,0,119.2,0
hold,u_engine2,scan_out,4,253.5,scan_out[0],func FF,177.3,84.2,0,177.3,0
hold,u_engine3,hin_*,514,45.6,hin_data[402],func FF,15.2,49.3,0,15.2,0
hold,u_engine3,hout_*,450,62.5,hout_data[252],func SS,17.8,130.5,0,17.8,0
hold,u_engine3,cfg_* in,14,63.1,cfg_ring_address[7],func FF,21.0,54.4,0,21.0,0
hold,u_engine3,cfg_* out,33,52.6,cfg_ring_data[1],func SS,7.6,96.6,0,7.6,0
hold,u_engine3,rst_n,1,72.8,rst_n,func FF,30.3,50.5,0,30.3,0
hold,u_engine3,scan in,4,159.9,scan_in[0],func FF,130.9,37.0,0,130.9,0
hold,u_engine3,scan_out,4,223.2,scan_out[0],func FF,147.4,83.8,0,147.4,0
